# clock wires on M5
# The platform estimates clock wires at 51 ohm/um, almost three times M5's own,
# which would make the tree deeper than it is once routed.
set_wire_rc -clock -layer M5
