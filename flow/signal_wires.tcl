# Signal wires are estimated on M5 before global routing, not with the
# platform's average (32.3 ohm/um, taken from small designs). On route-10 the
# router put the nets longer than 25 um 70 to 85% on M5 to M7, at 18.7 to
# 19.0 ohm/um and 0.17 fF/um weighted by length, and M5 has 19.3 ohm/um and
# 0.172 fF/um. The platform's value made those nets look 1.7 times as slow,
# and placement buffered them for setup that their routes did not need. Short
# nets run on M2 to M4, where their pins' load outweighs the wire. Global
# routing and the later stages time the routes' own layers.
set_wire_rc -signal -layer M5
