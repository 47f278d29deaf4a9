# Wire RC fitted to extraction

# Least-squares fit of the OpenRCX extraction of run 007 (5_2_route.odb) over
# 8,794 routed signal nets of 10 um or more, by scripts/rc_correlation.tcl.
set_layer_rc -layer M2 -resistance 3.237E-02 -capacitance 1.962E-01
set_layer_rc -layer M3 -resistance 3.143E-02 -capacitance 1.699E-01
set_layer_rc -layer M4 -resistance 1.847E-02 -capacitance 1.972E-01
set_layer_rc -layer M5 -resistance 1.901E-02 -capacitance 1.890E-01
set_layer_rc -layer M6 -resistance 1.205E-02 -capacitance 1.791E-01
set_layer_rc -layer M7 -resistance 1.255E-02 -capacitance 1.902E-01

# placement estimate, fitted on the same nets and on the 878 clock nets
set_wire_rc -signal -resistance 3.328E-02 -capacitance 1.955E-01
set_wire_rc -clock -resistance 4.538E-02 -capacitance 1.592E-01
