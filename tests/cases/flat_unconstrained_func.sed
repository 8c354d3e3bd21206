# the top's functional constraints without the grant outputs' delays
/set_output_delay .*get_ports {gnt_valid gnt_data}/d
