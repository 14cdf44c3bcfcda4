# Clock wire estimate for the tree stage

# Estimate clock wires as the routed clock nets come out. The platform's
# clock value of 2.49 ohm/um is about five times theirs, so the tree was
# balanced on wire delays that routing took away again: the branches with
# long wires came out early and the root registers behind the delay chain
# late (runs/clock.rst, clock-10).
set_wire_rc -clock -resistance 0.5e-3 -capacitance 1.4e-4
