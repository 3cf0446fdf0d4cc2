source flow/common.tcl
read_stage stitch
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set out $build/place
file mkdir $out

# every SDC line must match something
tee -file $out/sdc.log {read_sdc constraints/conceal_deblock.sdc}
set sdc_log [read [open $out/sdc.log]]
if {[regexp -line {^\[WARNING STA-\d+\].*(not found|matches nothing|no objects).*$} $sdc_log line]} {
  fail "constraint matches nothing: $line"
}

# a buffer at every port that switches
# buffer_ports leaves out clock inputs and the inputs under case analysis (scan_en and test_mode,
# constant in both modes)
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# electrical repair, then legal rows
# scan_en and test_mode are constant under the functional case analysis, and repair skips
# constant nets, so they are freed for this repair to get buffer trees for the test modes
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length 800
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring

# setup repair on the placed netlist, every failing endpoint, with 50 ps of margin
estimate_parasitics -placement
repair_timing -setup -repair_tns $place(repair_tns) -setup_margin 0.05

# strong drivers on long SRAM input wires
# The SRAM pins lie on the macros' bottom edges, up to 800 um from the logic that drives them, and
# repair leaves most of those wires on sg13g2_buf_2. On release 1.1's run 4 the worst setup endpoint
# was such a pin (u_fetch1 A_MEN, behind 435 um driven by an sg13g2_buf_2 in 0.52 ns), and so was the
# worst slew (0.593 ns against the macro's 0.595 ns). Every buffer that drives an SRAM input over
# more than 250 um of wire takes sg13g2_buf_8.
set strengthened 0
foreach inst [sram_instances] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [string match *CLK [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] <= [um 250]} continue
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set driver [$other getInst]
      if {[[$driver getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
        $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
        incr strengthened
      }
    }
  }
}
puts "SRAM input drivers to sg13g2_buf_8: $strengthened"
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
global_connect
tee -file $out/check_placement.txt {check_placement -verbose}

# macros: inside the core, on the grid, R0 or MX, no overlap
set manufacturing_grid [[[ord::get_db] getTech] getManufacturingGrid]
set core_box [$block getCoreArea]
set boxes {}
foreach inst [sram_instances] {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    fail "macro [$inst getName] is $orient"
  }
  if {[$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    fail "macro [$inst getName] is outside the core"
  }
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      fail "macro [$inst getName] overlaps another"
    }
  }
  lappend boxes $box
}

# supplies: every pin on a net, every net on the grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid check of $net: $message"
  }
}

# every endpoint constrained
estimate_parasitics -placement
tee -file $out/check_setup.txt {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
set setup_log [read [open $out/check_setup.txt]]
if {[regexp -line {(unconstrained endpoint|no clock|combinational loop|multiple clocks).*$} $setup_log line]} {
  fail "check_setup: $line"
}

write_stage place
write_db $out/placed.odb
write_def $out/placed.def
