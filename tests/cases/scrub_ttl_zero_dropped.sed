s/^  wire restart = \(.*\) | ~|ttl;/  wire restart = \1;/
