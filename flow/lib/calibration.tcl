# Wire parasitics of estimates, calibrated against the extraction

# The layer values take the platform's signal wire capacitance 1.20 times
# and its resistance 1.12 times, vias included. On both partitions' first detailed routes, the extraction had 1.19 to 1.24
# times the estimated capacitance on the worst paths' nets (two thirds of it
# coupling), and 1.07 to 1.17 times the resistance from driver to load.
# Clock nets use these layers too, so the estimated tree latency rises by 20
# to 45 ps at launch and capture alike. Only M2 to M5 were measured; the top
# keeps the platform's values from M6 up.
set_layer_rc -layer M2 -resistance 5.178E-02 -capacitance 2.215E-01
set_layer_rc -layer M3 -resistance 4.068E-02 -capacitance 1.847E-01
set_layer_rc -layer M4 -resistance 2.275E-02 -capacitance 2.273E-01
set_layer_rc -layer M5 -resistance 2.162E-02 -capacitance 2.059E-01
set_layer_rc -via V1 -resistance 1.926E-02
set_layer_rc -via V2 -resistance 1.926E-02
set_layer_rc -via V3 -resistance 1.926E-02
set_layer_rc -via V4 -resistance 1.322E-02
set_layer_rc -via V5 -resistance 1.322E-02

# Placement estimates, for the nets that the routed repair changes. Clock
# wires take M4's values, where the platform gives 51 ohm/um.
set_wire_rc -signal -resistance 3.619E-02 -capacitance 2.080E-01
set_wire_rc -clock -resistance 2.031E-02 -capacitance 1.894E-01
