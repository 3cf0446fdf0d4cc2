yosys -import
source flow/settings.tcl

set top $::env(TOP)
set files $::env(RTL_FILES)
set out $build/synth
file mkdir $out

# cells and SRAMs as black boxes
foreach lib $libs(slow) {
  read_liberty -lib $lib
}
set blackboxes {}
foreach master [concat $sram_masters sg13g2_slgcp_1] {
  lappend blackboxes --blackboxed-module $master
}
read_slang -D SYNTHESIS --top $top {*}$blackboxes {*}$files
hierarchy -check -top $top

synth -flatten -top $top -run :fine
synth -top $top -run fine:check -noabc
opt_clean -purge

# flops keep the names of the registers they hold
splitnets
yosys rename -wire {t:$_*DFF*}

dfflibmap -liberty [lindex $libs(slow) 0] {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
opt

set constr [open $out/abc.constr w]
puts $constr "set_driving_cell $synth(driver)"
puts $constr "set_load $synth(load_ff)"
close $constr
abc -script $synth(abc_script) -liberty [lindex $libs(slow) 0] \
  {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]] \
  -constr $out/abc.constr -D $synth(period_ps)

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

tee -o $out/check.txt check -assert -mapped
tee -o $out/stat.txt stat {*}[concat {*}[lmap lib $libs(slow) {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
