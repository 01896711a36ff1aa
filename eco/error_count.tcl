# Saturating ERROR_COUNT

# Find the flops of the framing error total and their present data nets
# Each data net already carries reload ? total : total + delta for its bit.
for {set bit 0} {$bit < 16} {incr bit} {
  set flop($bit) [eco_instance [format {u_apb_regs.g_total\[2\].total_q\[%d\]$_DFFE_PP0P_} $bit]]
  set sum($bit) [eco_net_of $flop($bit) D]
}
set top [eco_net_of $flop(15) Q]

# Flag an addition past 0xFFFF
# The delta is at most 255, so the sum wraps exactly when the top bit falls
# from 1 to 0, and it is then at most 254, with bits 8 to 15 at 0.
eco_gate error_total_top_n [list $flop(15)] [list inv [list A $top]]
eco_gate error_total_wrap_low [list $flop(15) $flop(0) $flop(7)] \
  [list nor2 [list A $sum(15) B error_total_top_n]]
eco_gate error_total_wrap_high [list $flop(15) $flop(8) $flop(14)] \
  [list nor2 [list A $sum(15) B error_total_top_n]]

# Force every bit to one on a wrap
# Bits 8 to 14 are 0 in a wrapped sum, so an XOR serves there as well as an OR.
# Where the data net runs above the ECO's layers, its driver, an OAI21, is
# forced instead by holding its B1 input low.
for {set bit 0} {$bit < 15} {incr bit} {
  set wrap [expr {$bit < 8 ? "error_total_wrap_low" : "error_total_wrap_high"}]
  if {[eco_held $sum($bit)]} {
    set driver [eco_driver $sum($bit)]
    if {[[$driver getMaster] getName] ne "sg13g2_o21ai_1"} {
      error "eco: the held data net of bit $bit has a [[$driver getMaster] getName] driver, not an OAI21"
    }
    set input [eco_net_of $driver B1]
    eco_connect $driver B1 [eco_gate error_total_b1_$bit [list $driver] \
      [list mux2 [list A0 $input A1 @low S $wrap]]]
    continue
  }
  set choices [list or2 [list A $sum($bit) B $wrap] mux2 [list A0 $sum($bit) A1 @high S $wrap]]
  if {$bit >= 8} {
    lappend choices xor2 [list A $sum($bit) B $wrap]
  }
  eco_connect $flop($bit) D [eco_gate error_total_d_$bit [list $flop($bit)] $choices]
}

# Keep the top bit set once it is set
eco_connect $flop(15) D [eco_gate error_total_d_15 [list $flop(15)] \
  [list or2 [list A $sum(15) B $top] mux2 [list A0 $sum(15) A1 @high S $top]]]
