# Trunk nets keep to Metal4 and Metal5; the router leaves leaf clock nets on the signal layers
set_routing_layers -clock Metal4-Metal5
