# Settings of a tile flow that meets the targets
set utilization 0.58
set allowance 0.12
set_routing_layers -signal M1-M6 -clock M3-M6
