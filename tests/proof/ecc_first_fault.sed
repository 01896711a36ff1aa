# Let a new capture overwrite a full one
s/^\(  assign first_capture = pixel_uncorrectable\) \&\& !first_full/\1/
