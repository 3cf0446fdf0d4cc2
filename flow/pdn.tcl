source flow/common.tcl
read_stage scan
set block [ord::get_db_block]

# supply nets, SRAM pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails fed by via stacks from vertical TopMetal1, the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $grid(tm1_width) -pitch $grid(tm1_pitch) -offset [expr {$grid(tm1_pitch) / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: horizontal Metal5 across their Metal4 supply pins, tied to TopMetal1 above
# the pitch puts two VDD stripes in the 39 um band at the pin edge, the only place that VDD! reaches
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width $grid(m5_width) -pitch $grid(sram_m5_pitch) -offset $grid(sram_m5_offset)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# every supply pin on a net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  fail "$unconnected supply pins are not connected"
}
# check_power_grid waits for placement: it counts unplaced tie cells as open
write_stage pdn
