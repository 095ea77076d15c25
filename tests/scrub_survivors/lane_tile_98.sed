# lane_tile 98: the pass restart is inverted, so the count reloads on every slot without an event
s/^  wire restart = busy | (epoch != last_epoch) | (ttl != ttl_last) | ~|ttl;/  wire restart = ~(busy | (epoch != last_epoch) | (ttl != ttl_last) | ~|ttl);/
