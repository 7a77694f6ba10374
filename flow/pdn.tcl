# Power grid stage

source [file join [file dirname [info script]] setup.tcl]
flow::begin pdn
flow::load_stage pins

# Connect the supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard-cell grid
# The M9 straps are the block's supply pins. Wires over 1 um wide on M8 and
# M9 need 1.0 um to their neighbours over a long run, not the 0.8 of the
# narrow ones. Each M7 strap lies centred under the M9 strap of its net, so
# the current drops from M9 to M7 through one stack of vias and does not
# run along the resistive M8. M6 to M9 repeat every 10.8 um: at 21.6 um the
# accumulator banks, 2.5 mW on 8.4 x 33.6 um each, dropped 6.5%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4   -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4   -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.056 -pitch 10.8  -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 10.8  -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 10.8  -offset 3.0

# Connect the layers
# The vias between M6 and M7 need a cut pitch of 0.078 (V6 spacing), and
# those between M8 and M9 one of 0.114.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Build the macro grid
# M5 straps cross each macro's M4 supply pins and connect to them.
set masters {}
dict for {role master} $cfg::masters { lappend masters $master }
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $masters \
    -orient {R0 MY MX R180} -grid_over_pg_pins -halo [list $cfg::halo_x $cfg::halo_y $cfg::halo_x $cfg::halo_y]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Build the grid
pdngen

# Check the grid and the supply pins
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
}
if {$unconnected} { flow::fail "$unconnected supply pins on no net" }

flow::save pdn
