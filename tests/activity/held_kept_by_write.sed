# Mark kept through a write
# The mark loads only at a read alone, so a write leaves the capture
# register marked as holding the word that the write replaced.
s/held <= read_d && !write_d && !scan_mode;/held <= held || (read_d \&\& !write_d \&\& !scan_mode);/
