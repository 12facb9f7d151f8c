# Settings of a top flow that meets the targets
set_routing_layers -signal M1-M7 -clock M3-M7
