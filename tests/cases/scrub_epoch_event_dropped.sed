s/^  wire restart = busy | (epoch != last_epoch) | /  wire restart = busy | /
