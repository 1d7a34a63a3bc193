set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
