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

# every register stays one flop under its RTL name, so that the rtl check can pair it: no ROM
# folding or state recoding, memories mapped before any memory pass, no merged duplicates, and
# no flop replaced by a constant that only an unknown start value allows (-keepdc)
yosys proc -norom
flatten
memory_collect
memory_map
setattr -set keep 1 {t:$*dff*}

# generic optimization
opt_expr -keepdc
opt_clean
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
opt -fast -full -keepdc
techmap
opt -fast -keepdc
check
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
