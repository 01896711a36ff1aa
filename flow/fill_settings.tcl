# Fill settings

# Fill keeps each layer's own fill spacing from the outline, so that the
# chip's shapes may come up to the edge.
set fill_edge_band {Metal1 0.42 Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42 TopMetal1 3.0 Activ 1.5 GatPoly 1.1}
set fill_macro_layers {Metal1 Metal2 Metal3 Metal4}
# Fill of Metal1 to TopMetal1, in stages from large to small (width or width x height, and spacing, in um)
# The largest square and its spacing bound an open area's density at 80%, and at 59% on TopMetal1.
# Metal1 adds bars that fit between the rails of a row.
set fill_metal_stages {
  Metal1 {5.0/0.6 2.5/0.42 1.0x2.5/0.42 2.5x1.0/0.42 1.0/0.42}
  Metal2 {5.0/0.6 3.0/0.42 1.6/0.42 1.0/0.42}
  Metal3 {5.0/0.6 3.0/0.42 1.6/0.42 1.0/0.42}
  Metal4 {5.0/0.6 3.0/0.42 1.6/0.42 1.0/0.42}
  Metal5 {5.0/0.6 3.0/0.42 1.6/0.42 1.0/0.42}
  TopMetal1 {10.0/3.0 5.0/3.0}
}
set fill_macro_halo 1.0
set fill_cell_halo 2.0
set fill_pin_halo 1.0
# Clock nets and the nets of paths with less setup slack than this keep fill
# farther away, on their own layer and on the layers above and below.
set fill_timing_slack 0.30
set fill_net_space 2.0
set fill_net_cover 2.0
set fill_clock_space 2.0
set fill_clock_cover 2.0

# Compact derivative and its low-power revision
# Their macros cover a third of the outline and keep fill off Metal1 to
# Metal4, and between their denser wires the free area on Metal2 to Metal4
# lies in strips and pockets that take few squares. Below the largest squares
# these layers take rectangles of 1 to 5 um a side cut to fit what is left.
# That fill comes nearer to more wires. Grounded, it cost a path at +0.334 ns
# outside the keep-outs 0.233 ns, so here the nets of paths under 0.45 ns
# keep it away.
if {$grade in {compact lowpower}} {
  set fill_timing_slack 0.45
  foreach layer {Metal2 Metal3 Metal4} {
    dict set fill_metal_stages $layer {5.0/0.6 1.0-5.0/0.42}
  }
}
