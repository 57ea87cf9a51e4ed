# laypnr keeps every port's buffer through its repairs once this is stored in the database
if {$::env(KEEP_PORT_BUFFERS)} {
  set_opt_config -keep_port_buffers 1
}
