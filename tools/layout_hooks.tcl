# CLOCK TREE
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The bound leaves room
# under the specification's 80 ps for routing.
set clock_tree_options {-max_skew 50}

# HOLD REPAIR
# By default laypnr's hold repair also keeps slack in hand at ends that already meet the margin,
# which left port paths 40 ps past it. The margin alone is what the flow asks for.
set hold_repair_options {-hold_missed_only}

# PORT BUFFERS
# laypnr's repairs may take out a port's buffer and leave the pin's first cell far away. This
# asks them to keep the buffers; they still put their own ahead of some ports, near the pins.
set port_buffer_settings {-keep_port_buffers 1}
