/^set_input_delay .* -max .*\[get_ports {win_valid}\]$/d
