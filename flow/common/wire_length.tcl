# wires longer than the flow's limit
# The stock repair before this hook bounds slew and load only. Long wires are cut here as well, at the
# length where a wire's own distributed delay and slew start to outweigh a repeater's.
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN)
