# Signal wires estimated at 1.27 times the platform's resistance and
# capacitance per um.
#
# On the routed database of the run of record's second attempt (route stage),
# the 1,593 nets on the 300 worst setup paths carried 4,389 fF of extracted
# wire against 3,450 fF estimated from placement (1.27 times, 1.33 on nets
# estimated above 10 fF), since routes detour and change layer. With the
# platform's values that database read 0.0 ps at SS on the placement
# estimate and -111.8 ps (TNS -71.3 ns) extracted, so the repairs before the
# route aimed at a slack that the wires then took away. Scaled by 1.27 the
# same estimate read -121.6 ps (TNS -87.8 ns).
set_wire_rc -signal -resistance 4.104e-02 -capacitance 2.201e-01
