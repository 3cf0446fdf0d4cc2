.PHONY: views views-a1 integration-pins

PYTHON_EXE ?= python3
stage_a0 := a0_eco/final
stage_a1 := a1/final
view_inputs := .odb .gds .v .slow.spef .fast.spef
view_files = $(addprefix $(BUILD)/views/$(1)/,stamp ports.txt checked \
  $(addprefix $(TOP),$(view_inputs) .lef .typical.spef .func.sdc .shift.sdc .liberty.sdc .slow.lib .typical.lib .fast.lib))

views: $(call view_files,a0)
views-a1: $(call view_files,a1)

# The views never start the flow, so each revision's database, GDS, netlist and extraction must
# already be in its stage folder (make a0-eco for A0 after its ECO, make a1-eco for A1).
$(BUILD)/views/%/stamp: FORCE
	@for file in $(addprefix $(BUILD)/$(stage_$*)/$(TOP),$(view_inputs)); do \
	  test -s $$file || { echo "views: $$file is missing"; exit 1; }; \
	done
	@$(STAMP) $@ flow/views.tcl flow/views_liberty.tcl flow/parasitics.tcl flow/rc.tcl $(COMMON) \
	  constraints/conceal_deblock.sdc constraints/ports.sdc constraints/shift.sdc \
	  $(addprefix $(BUILD)/$(stage_$*)/$(TOP),$(view_inputs))

# copies
$(addprefix $(BUILD)/views/%/$(TOP),$(view_inputs)): $(BUILD)/views/%/stamp
	cp $(addprefix $(BUILD)/$(stage_$*)/$(TOP),$(view_inputs)) $(@D)

$(BUILD)/views/%/ports.txt: $(BUILD)/views/%/$(TOP).v
	awk '/^ *wire / {exit} /^ *(input|output|inout) / {sub(/;/, ""); \
	  if (NF == 2) print $$2; \
	  else {split(substr($$2, 2, length($$2) - 2), range, ":"); for (i = range[2]; i <= range[1]; i++) print $$3 "[" i "]"}}' $< > $@
	test $$(wc -l < $@) -gt 500

# abstract, typical extraction and the functional constraints
$(BUILD)/views/%/$(TOP).func.sdc $(BUILD)/views/%/$(TOP).lef $(BUILD)/views/%/$(TOP).typical.spef: $(BUILD)/views/%/stamp
	STAGE=$(stage_$*) MODE=func VIEWS=$(@D) $(OPENROAD) flow/views.tcl > $(@D)/func.log 2>&1 || (tail -5 $(@D)/func.log; exit 1)
	! grep -E "STA-0(363|366|367|473)|not found" $(@D)/func.log
	grep -q "^create_clock -name clk -period 8.2300 " $(@D)/$(TOP).func.sdc
	grep -q "^create_clock -name ring_clk -period 20.0000 " $(@D)/$(TOP).func.sdc
	grep -q "^set_case_analysis 0 \[get_ports {scan_en}\]" $(@D)/$(TOP).func.sdc

$(BUILD)/views/%/$(TOP).shift.sdc: $(BUILD)/views/%/stamp
	STAGE=$(stage_$*) MODE=shift VIEWS=$(@D) $(OPENROAD) flow/views.tcl > $(@D)/shift.log 2>&1 || (tail -5 $(@D)/shift.log; exit 1)
	! grep -E "STA-0(363|366|367|473)|not found" $(@D)/shift.log
	test $$(grep -c "^create_clock -name \(clk\|ring_clk\) -period 40.0000 " $@) -eq 2
	grep -q "^set_case_analysis 1 \[get_ports {scan_en}\]" $@

# functional constraints without port drivers
$(BUILD)/views/%/$(TOP).liberty.sdc: $(BUILD)/views/%/$(TOP).func.sdc
	grep "^set_driving_cell" $< > /dev/null
	grep -v "^set_driving_cell" $< > $@

define liberty_view
STAGE=$(stage_$*) CORNER=$(1) VIEWS=$(@D) $(OPENROAD) flow/views_liberty.tcl > $(@D)/liberty_$(1).log 2>&1 || (tail -5 $(@D)/liberty_$(1).log; exit 1)
! grep -E "STA-0(363|366|367|473)|not found" $(@D)/liberty_$(1).log
awk '$$1 == "nom_voltage" {voltage = $$3 + 0} END {print "$(1) view at " voltage " V"; exit voltage != $(2)}' $@
endef
$(BUILD)/views/%/$(TOP).slow.lib: $(BUILD)/views/%/$(TOP).slow.spef $(BUILD)/views/%/$(TOP).liberty.sdc
	$(call liberty_view,slow,1.08)
$(BUILD)/views/%/$(TOP).typical.lib: $(BUILD)/views/%/$(TOP).typical.spef $(BUILD)/views/%/$(TOP).liberty.sdc
	$(call liberty_view,typical,1.2)
$(BUILD)/views/%/$(TOP).fast.lib: $(BUILD)/views/%/$(TOP).fast.spef $(BUILD)/views/%/$(TOP).liberty.sdc
	$(call liberty_view,fast,1.32)

# plausibility of the set
$(BUILD)/views/%/checked: $(addprefix $(BUILD)/views/%/$(TOP),$(view_inputs) .lef .typical.spef .func.sdc .shift.sdc .slow.lib .typical.lib .fast.lib) $(BUILD)/views/%/ports.txt
	@echo "views: checking $(@D)"
	for file in $(addprefix $(TOP),$(view_inputs)); do cmp $(BUILD)/$(stage_$*)/$$file $(@D)/$$file || exit 1; done

# abstract pins, supplies and obstructions
	LC_ALL=C sort $(@D)/ports.txt > $(@D)/ports.sorted
	awk '$$1 == "PIN" {print $$2}' $(@D)/$(TOP).lef | LC_ALL=C sort > $(@D)/lef_pins.txt
	LC_ALL=C comm -23 $(@D)/ports.sorted $(@D)/lef_pins.txt | awk '{print "FAIL: no LEF pin " $$0} END {exit NR > 0}'
	awk '/^  PIN (VDD|VSS)$$/ {supply = 1} /^  END (VDD|VSS)$$/ {supply = 0} supply && $$1 == "USE" {print $$2} supply && $$1 == "LAYER" {print $$2}' \
	  $(@D)/$(TOP).lef | sort | uniq -c | awk '$$2 !~ /^(POWER|GROUND|TopMetal1)$$/ {bad = 1} \
	  END {if (bad || NR != 3) {print "FAIL: supply pins other than VDD and VSS on TopMetal1"; exit 1}}'
	test "$$(sed -n '/^  OBS$$/,/^  END$$/p' $(@D)/$(TOP).lef | awk '$$1 == "LAYER" {printf "%s ", $$2}')" = "OVERLAP Metal1 Metal2 Metal3 Metal4 Metal5 "
	! grep -n TopMetal2 $(@D)/$(TOP).lef

# GDS top cell and extent
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); tops = layout.top_cells(); \
	  box = tops[0].dbbox(); print("views: GDS top", [cell.name for cell in tops], box); \
	  sys.exit(len(tops) != 1 or tops[0].name != sys.argv[2] or abs(box.left) + abs(box.bottom) > 0 or \
	  abs(box.width() - float(sys.argv[3])) > 0.001 or abs(box.height() - float(sys.argv[4])) > 0.001)' \
	  $(@D)/$(TOP).gds $(TOP) $$(awk '$$1 == "SIZE" {print $$2, $$4}' $(@D)/$(TOP).lef)

# Liberty pins and corner order
	for corner in slow typical fast; do \
	  printf 'read_liberty %s\nforeach pin [get_lib_pins */$(TOP)/*] { puts "pin [get_name $$pin]" }\n' $(@D)/$(TOP).$$corner.lib \
	    | sta -no_init -exit > $(@D)/liberty_$$corner.pins 2>&1 || exit 1; \
	  awk '$$1 == "pin" {print $$2}' $(@D)/liberty_$$corner.pins | LC_ALL=C sort | LC_ALL=C comm -23 $(@D)/ports.sorted - \
	    | awk -v corner=$$corner '{print "FAIL: no " corner " Liberty pin " $$0} END {exit NR > 0}' || exit 1; \
	done
	for corner in slow typical fast; do \
	  awk '/timing_type : rising_edge/ {found = 1} found && /values/ {gsub(/[^0-9.,]/, ""); split($$0, value, ","); print value[1]; exit}' $(@D)/$(TOP).$$corner.lib; \
	done | awk '{delay[NR] = $$1; print "views: first clock-to-output, " (NR == 1 ? "slow" : NR == 2 ? "typical" : "fast") " " $$1 " ns"} \
	  END {if (!(NR == 3 && delay[1] > delay[2] && delay[2] > delay[3] && delay[3] > 0)) {print "FAIL: clock-to-output does not fall from slow to fast"; exit 1}}'

# parasitics at every corner
	for corner in slow typical fast; do \
	  head -20 $(@D)/$(TOP).$$corner.spef | grep -q '^\*DESIGN "$(TOP)"' || exit 1; \
	  grep -c '^\*D_NET' $(@D)/$(TOP).$$corner.spef; \
	done | uniq -c | awk '{print "views: " $$1 " corners with " $$2 " nets"} END {if (NR != 1) {print "FAIL: the extractions differ in nets"; exit 1}}'
	touch $@

PIN_ORIGIN ?= the final database
integration-pins:
	python3 scripts/pin_order.py $(BUILD)/final/$(TOP).odb doc/integration_pins.rst --origin "$(PIN_ORIGIN)"
