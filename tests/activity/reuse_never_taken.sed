# Capture register never marked as holding a word, so no read is reused
s/held <= read_d && !write_d && !scan_mode;/held <= 1'b0;/
