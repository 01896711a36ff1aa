# Fetch read enable with its valid, inside and buffer terms stuck at 1
s/read_enable\[m\] = index_valid && index_inside && (index_tag == m\[2\])/read_enable[m] = 1'b1/
