# the router's own settings for this stage and the later ones
source $::env(ROUTER_TCL)

# clock wires on M5, not the platform's average of all layers
set_wire_rc -clock -layer M5
