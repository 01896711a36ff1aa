# Offer patch 2 at the edge that first samples mbist_en high
# Both buffers are full there, so patch_ready is low and the descriptor waits
# through the test as it does when offered a cycle later.
s/^    queue_patch(2);$//
s|^    // Raise mbist_en with a write at the same edge, which must be dropped$|    queue_patch(2);|
