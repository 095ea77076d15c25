s/^      read_scrub    <= op_scrub;/      read_scrub    <= op_scrub_full;/
