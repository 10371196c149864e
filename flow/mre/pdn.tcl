# ============================================================================
# pdn.tcl : top power grid
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Column and strip rails, M7 straps and the M8/M9 mesh
# ----------------------------------------------------------------------------
# M7 straps run over the whole die and pick up the lanes' M6 pins. The mesh
# above them takes the bumps, 50 um apart on each rail, on every fourth
# strap. Static drop analysis draws a lane's whole current at the middle of
# each of its supply pins, so an M7 pair straddles the lanes' centre line.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set lane    [[$block findInst u_lane0] getBBox]
set centre  [expr {([$lane xMin] + [$lane xMax]) / 2.0 / $dbu}]
set core_x  [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set m7_pair [expr {fmod($centre - 0.544 - $core_x, 5.4)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4  -offset $m7_pair
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.2   -pitch 12.5 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.2   -pitch 12.5 -offset 5.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias on the default pitch break the V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Lanes: their M6 strap pins meet the M7 straps
# ----------------------------------------------------------------------------
# The halo keeps the core's M5 and M6 straps out of the lanes' edge strips,
# which their obstructions leave open. Straps there met the lanes' own M5
# and M6 and shorted VDD to VSS.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells mre_lane \
    -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Replication-table memories: M4 supply bars under the M5 straps
# ----------------------------------------------------------------------------
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x64 \
    -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid memories -layers {M4 M5}
