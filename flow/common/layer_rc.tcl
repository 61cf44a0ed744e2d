# =============================================================================
# layer_rc.tcl  Wire parasitics of the estimates before extraction
# =============================================================================
# Resistance in kohm and capacitance in fF, per um of wire.

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
# Capacitance is fitted to the extracted routes of both levels. Resistance
# is the extraction deck's own raised by 20%, because a sink's path on the
# detailed route has more length and vias than on the global route, and the
# deck's plain values leave the estimate's far-sink delays 10 to 30% short.
# M1 carries no routes, so its capacitance stays negligible.
set_layer_rc -layer M1 -resistance 0.0375 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 0.0357 -capacitance 0.160
set_layer_rc -layer M3 -resistance 0.0375 -capacitance 0.181
set_layer_rc -layer M4 -resistance 0.0216 -capacitance 0.194
set_layer_rc -layer M5 -resistance 0.0228 -capacitance 0.158
set_layer_rc -layer M6 -resistance 0.0143 -capacitance 0.221
set_layer_rc -layer M7 -resistance 0.0150 -capacitance 0.076

# Vias, as in the technology LEF
set_layer_rc -via V1 -resistance 0.0172
set_layer_rc -via V2 -resistance 0.0172
set_layer_rc -via V3 -resistance 0.0172
set_layer_rc -via V4 -resistance 0.0118
set_layer_rc -via V5 -resistance 0.0118
set_layer_rc -via V6 -resistance 0.0082
set_layer_rc -via V7 -resistance 0.0082
set_layer_rc -via V8 -resistance 0.0063

# -----------------------------------------------------------------------------
# Placement estimate
# -----------------------------------------------------------------------------
# Per um of Steiner length, vias included, between the tile's and the top's
# fitted values.
set_wire_rc -signal -resistance 0.034 -capacitance 0.190
set_wire_rc -clock  -resistance 0.046 -capacitance 0.190
