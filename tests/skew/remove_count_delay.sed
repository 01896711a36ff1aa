# deliberate test bug: the event counts skip the two stages that make them
# arrive after the core-in-reset indication
s/count_binary\[i\] = \^(count_gray\[e\] >> i);/count_binary[i] = ^(count_sync[e] >> i);/
