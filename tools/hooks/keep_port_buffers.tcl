# Port buffers kept through repair
# Every port keeps a buffer of its own, which sign-off asks for: repair had
# rebuilt the logic behind act_grant[7] and left the port on an inverter.
set_opt_config -keep_port_buffers 1
