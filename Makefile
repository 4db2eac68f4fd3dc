include tools/tools.mk

BUILD := build
LEVELS := xpic_beam xpic_top
STAGES := synth floorplan place cts route eco final

.PHONY: all bench sim early equiv equiv-final signoff final-floorplan-xpic_beam final-floorplan-xpic_top clean FORCE $(STAGES) \
	$(foreach level,$(LEVELS),$(foreach stage,$(STAGES) bench sim early equiv equiv-final signoff,$(level)-$(stage)))
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:
.NOTPARALLEL: bench sim early signoff

all: place

# LEVELS
# File lists come from the design descriptions that sign-off reads too.
design_value = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); value = $(2); print(" ".join(map(str, value)) if isinstance(value, list) else value)' designs/$(1).json)

xpic_beam_flow := beam
xpic_top_flow := top

xpic_beam_boxes :=
xpic_top_boxes := xpic_beam

$(foreach level,$(LEVELS),$(eval $(level)_rtl := $(call design_value,$(level),design["files"])))
$(foreach level,$(LEVELS),$(eval $(level)_clocks := $(call design_value,$(level),[clock["port"] for clock in design["clocks"]])))
$(foreach level,$(LEVELS),$(eval $(level)_period := $(call design_value,$(level),design["clocks"][0]["period_ns"])))
$(foreach level,$(LEVELS),$(eval $(level)_bench_top := $(call design_value,$(level),design["bench"]["top"])))
$(foreach level,$(LEVELS),$(eval $(level)_bench_files := $(call design_value,$(level),design["bench"]["files"])))
$(foreach level,$(LEVELS),$(eval $(level)_sdc := $(wildcard constraints/$(level)_*.sdc)))

# The ECO procedures and the extraction session serve only the last stages.
# The metal-only ECO serves none of the stages.
FLOW_LATE := flow/common/eco.tcl flow/common/extract.tcl
FLOW_FILL := flow/common/fill.tcl
FLOW_METAL_ECO := flow/common/metal_eco.tcl
FLOW_COMMON := $(filter-out $(FLOW_LATE) $(FLOW_FILL) $(FLOW_METAL_ECO),$(wildcard flow/common/*.tcl flow/common/*.py flow/*/stage.tcl \
	tools/layout_settings.tcl tools/layout_commands.tcl))
$(foreach level,$(LEVELS),$(eval $(level)_eco_inputs += $(FLOW_LATE) $(wildcard flow/$($(level)_flow)/eco_reroute.txt)))
$(foreach level,$(LEVELS),$(eval $(level)_final_inputs += flow/common/extract.tcl $(FLOW_FILL)))

# Every stage of the top reads the partition's final abstract and timing
# views.
beam_timing_views := $(foreach corner,slow typ fast,$(BUILD)/xpic_beam/views/xpic_beam.$(corner).lib)
$(beam_timing_views): $(BUILD)/xpic_beam/6_final.odb ;
beam_views := $(BUILD)/xpic_beam/views/xpic_beam.lef $(beam_timing_views)
xpic_top_floorplan_after := $(BUILD)/xpic_beam/6_final.odb
$(foreach stage,floorplan place cts,$(eval xpic_top_$(stage)_inputs := $(beam_views)))
xpic_top_final_inputs += $(BUILD)/xpic_beam/views/xpic_beam.gds

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes: the stamp is
# rewritten only when the sums of its inputs differ from the last ones.
# build/ may be a link to a cache folder that does not exist yet.
define stamp
	@mkdir -p "$$(readlink -m $(dir $(1)))"
	@md5sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

FORCE:

# SYNTHESIS
$(BUILD)/%/1_synth.hash: FORCE
	$(call stamp,$@,$($*_rtl) $($*_sdc) tools/synth.tcl)

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.hash
	$(call synthesize,$*,$($*_rtl))

# LAYOUT STAGES
# $(call layout_rules,number,stage,previous stage's output)
define layout_rules
$$(BUILD)/%/$(1)_$(2).hash: $$(BUILD)/%/$(3) $$$$($$$$*_$(2)_after) FORCE
	@test -f flow/$$($$*_flow)/$(2).tcl || { echo "flow/$$($$*_flow)/$(2).tcl: the $(2) stage is not in the flow yet"; exit 1; }
	$$(call stamp,$$@,$$< flow/$$($$*_flow)/$(2).tcl $$(FLOW_COMMON) $$($$*_sdc) $$($$*_$(2)_inputs))

$$(BUILD)/%/$(1)_$(2).odb: $$(BUILD)/%/$(1)_$(2).hash
	$$(call layout,$$*,$$($$*_flow),$(2),$(1))
endef

$(eval $(call layout_rules,2,floorplan,1_synth.v))
$(eval $(call layout_rules,3,place,2_floorplan.odb))
$(eval $(call layout_rules,4,cts,3_place.odb))
$(eval $(call layout_rules,5,route,4_cts.odb))
$(eval $(call layout_rules,5_2,eco,5_route.odb))
$(eval $(call layout_rules,6,final,5_2_eco.odb))

# STAGE TARGETS
$(foreach level,$(LEVELS),$(eval $(level)-synth: $(BUILD)/$(level)/1_synth.v))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan: $(BUILD)/$(level)/2_floorplan.odb))
$(foreach level,$(LEVELS),$(eval $(level)-place: $(BUILD)/$(level)/3_place.odb))
$(foreach level,$(LEVELS),$(eval $(level)-cts: $(BUILD)/$(level)/4_cts.odb))
$(foreach level,$(LEVELS),$(eval $(level)-route: $(BUILD)/$(level)/5_route.odb))
$(foreach level,$(LEVELS),$(eval $(level)-eco: $(BUILD)/$(level)/5_2_eco.odb))
$(foreach level,$(LEVELS),$(eval $(level)-final: $(BUILD)/$(level)/6_final.odb))
$(foreach stage,$(STAGES),$(eval $(stage): $(foreach level,$(LEVELS),$(level)-$(stage))))

# TESTBENCHES
# Every run of a bench passes when its last line, the simulator's own closing
# lines aside, is BENCH PASS.
# $(call each_run,level,folder,command that reads $$plusargs and writes $$log)
define each_run
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/$(1).json > $(2)/runs.txt
	@failed=0; number=0; \
	while read -r plusargs; do \
	  number=$$((number + 1)); \
	  log=$(2)/run$$number.log; \
	  if $(3) && grep -v "^- " $$log | tail -n 1 | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL" $$log; \
	  then echo "PASS  $(1) $$plusargs"; \
	  else echo "FAIL  $(1) $$plusargs (see $$log)"; failed=1; fi; \
	done < $(2)/runs.txt; \
	exit $$failed
endef

bench: $(foreach level,$(LEVELS),$(level)-bench)

$(BUILD)/bench/%/sources.hash: FORCE
	$(call stamp,$@,$($*_rtl) $($*_bench_files))

$(BUILD)/bench/%/built: $(BUILD)/bench/%/sources.hash
	$(call bench_build,$(BUILD)/bench/$*,$($*_bench_top),$($*_rtl) $($*_bench_files))
	@touch $@

$(LEVELS:%=%-bench): %-bench: $(BUILD)/bench/%/built
	$(call each_run,$*,$(BUILD)/bench/$*,$(call bench_run,$(BUILD)/bench/$*,$($*_bench_top),$$plusargs,$($*_period),$$log))

# RING CROSSING BENCH
# The ring's side of the crossing alone, with its two resets released one
# ring_clk edge apart. Every failed check is reported, not only the first.
ring_serial_rtl := rtl/xpic_sync.sv rtl/xpic_clock_gate.sv rtl/xpic_ring_serial.sv
ring_serial_bench_files := tb/xpic_ring_serial_tb.sv
ring_serial_bench_top := xpic_ring_serial_tb
ring_serial_plusargs := $(bench_all_errors)

.PHONY: ring-bench ring-sim ci-ring-bench

# $(call single_run,name,log,command that writes the log)
define single_run
	@if $(3) && grep -v "^- " $(2) | tail -n 1 | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL" $(2); \
	then echo "PASS  $(1)"; \
	else echo "FAIL  $(1) (see $(2))"; exit 1; fi
endef

ring-bench: $(BUILD)/bench/ring_serial/built
	$(call single_run,ring_serial,$(BUILD)/bench/ring_serial/run.log,$(call bench_run,$(BUILD)/bench/ring_serial,$(ring_serial_bench_top),$(ring_serial_plusargs),$(xpic_top_period),$(BUILD)/bench/ring_serial/run.log))

ring-sim:
	@mkdir -p "$$(readlink -m $(BUILD)/sim/ring_serial)"
	@$(call simulate_list,$(BUILD)/sim/ring_serial/files.f,$(ring_serial_rtl) $(ring_serial_bench_files))
	$(call single_run,ring_serial,$(BUILD)/sim/ring_serial/run.log,$(call simulate,$(BUILD)/sim/ring_serial/files.f,$(ring_serial_bench_top),1,,$(xpic_top_period),$(BUILD)/sim/ring_serial/run.log))

# RESET CROSSINGS
# Every flop, memory or macro input of the elaborated top whose data, enable
# or clock-gate enable reaches a flop that rst_n or ring_rst_n resets while
# its own reset does not, folded over the partitions and generate indices.
# RTL_ROOT names another tree that holds an rtl/ folder.
.PHONY: reset-crossings
RTL_ROOT := .
reset_crossings_dir := $(BUILD)/reset_crossings

reset-crossings:
	@mkdir -p "$$(readlink -m $(reset_crossings_dir))"
	rm -f $(addprefix $(reset_crossings_dir)/,xpic_top.json xpic_top.log listing.txt detail.txt)
	tests/reset_crossings/elaborate.sh $(RTL_ROOT) $(reset_crossings_dir)/xpic_top.json
	python3 tests/reset_crossings/crossings.py $(reset_crossings_dir)/xpic_top.json \
	  --detail $(reset_crossings_dir)/detail.txt > $(reset_crossings_dir)/listing.txt \
	  || { rm -f $(reset_crossings_dir)/listing.txt; exit 1; }
	@wc -l $(reset_crossings_dir)/listing.txt

# FOUR-STATE SIMULATION
# The same runs in four states, so that an unknown that reaches a check fails.
sim: $(foreach level,$(LEVELS),$(level)-sim)

$(LEVELS:%=%-sim): %-sim:
	@mkdir -p "$$(readlink -m $(BUILD)/sim/$*)"
	@$(call simulate_list,$(BUILD)/sim/$*/files.f,$($*_rtl) $($*_bench_files))
	$(call each_run,$*,$(BUILD)/sim/$*,$(call simulate,$(BUILD)/sim/$*/files.f,$($*_bench_top),1,$$plusargs,$($*_period),$$log))

# EQUIVALENCE
equiv: $(foreach level,$(LEVELS),$(level)-equiv)

$(LEVELS:%=%-equiv): %-equiv: $(BUILD)/%/1_synth.v
	$(call equivalence,$*,$($*_rtl),$<,$($*_boxes),$($*_clocks))

# The last layout against the RTL. LAYOUT_DEF names another stage's DEF, which
# is then taken as it is, and BEAM_LEF another abstract of the partition.
equiv-final: $(foreach level,$(LEVELS),$(level)-equiv-final)

layout_def = $(or $(LAYOUT_DEF),$(BUILD)/$(1)/6_final.def)
xpic_beam_box_lefs :=
xpic_top_box_lefs := $(or $(BEAM_LEF),$(BUILD)/xpic_beam/xpic_beam.lef)

$(BUILD)/%/6_final.def: $(BUILD)/%/6_final.odb ;
$(BUILD)/xpic_beam/xpic_beam.lef: $(BUILD)/xpic_beam/3_place.odb ;

$(LEVELS:%=%-equiv-final): %-equiv-final: $$(call layout_def,$$*) $$($$*_box_lefs)
	$(call layout_equivalence,$*,$($*_rtl),$<,$($*_boxes),$($*_clocks),$($*_box_lefs))

# METAL-ONLY ECO REHEARSALS
# Each level's change is an RTL patch and a change list under tests/eco/. The
# target copies the level's final database into build/LEVEL/eco_metal/ as the
# start, patches a copy of the RTL there and synthesizes it, runs the ECO
# stage on the start's wiring, and writes a design description of the patched
# RTL for the level's ECO sign-off (signoff/LEVEL_eco.toml).
.PHONY: eco-metal $(LEVELS:%=%-eco-metal) $(LEVELS:%=%-eco-metal-signoff)
eco_metal_dir = $(BUILD)/$(1)/eco_metal

eco-metal: $(LEVELS:%=%-eco-metal)

$(LEVELS:%=%-eco-metal): %-eco-metal: $(BUILD)/%/eco_metal/metal_eco.metrics $(BUILD)/%/eco_metal/1_synth.v \
	$(BUILD)/%/eco_metal/design.json

$(BUILD)/%/eco_metal/rtl.done: tests/eco/%.patch $$($$*_rtl)
	rm -rf $(call eco_metal_dir,$*)/rtl
	mkdir -p "$$(readlink -m $(call eco_metal_dir,$*))"
	cp --parents $($*_rtl) $(call eco_metal_dir,$*)/
	patch --no-backup-if-mismatch -p1 -d $(call eco_metal_dir,$*) < tests/eco/$*.patch
	@touch $@

$(BUILD)/%/eco_metal/1_synth.v: $(BUILD)/%/eco_metal/rtl.done tools/synth.tcl $$($$*_sdc)
	$(call synthesize_in,$*,$(addprefix $(call eco_metal_dir,$*)/,$($*_rtl)),$(call eco_metal_dir,$*))

$(BUILD)/%/eco_metal/design.json: designs/%.json $(BUILD)/%/eco_metal/rtl.done
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = [sys.argv[2] + "/" + path for path in design["files"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' designs/$*.json $(call eco_metal_dir,$*) $@

# The start is the level's final database as the build holds it, which this
# target never rebuilds (make LEVEL-final does). It is copied before the ECO
# and only when it differs, so that a later rebuild of the level leaves the
# rehearsal's start as the ECO found it until the rehearsal runs again.
$(BUILD)/%/eco_metal/start.odb: FORCE
	@test -f $(BUILD)/$*/6_final.odb || { echo "no $(BUILD)/$*/6_final.odb: make $*-final first"; exit 1; }
	@mkdir -p "$$(readlink -m $(call eco_metal_dir,$*))"
	@if ! cmp -s $(BUILD)/$*/6_final.odb $@; then \
	  cp $(BUILD)/$*/6_final.def $(call eco_metal_dir,$*)/start.def && cp $(BUILD)/$*/6_final.odb $@ && \
	  echo "start of the $* rehearsal: $(BUILD)/$*/6_final.odb"; fi

$(BUILD)/%/eco_metal/metal_eco.metrics: $(BUILD)/%/eco_metal/start.odb tests/eco/%.changes $(FLOW_METAL_ECO) \
	$(FLOW_COMMON) $(FLOW_LATE)
	@rm -f $@
	$(call metal_eco,$*,tests/eco/$*.changes,$(call eco_metal_dir,$*))

# DAMAGED CHANGE LISTS
# Each list under tests/eco/damaged/ must stop the partition's ECO stage with
# the message of its "says:" line. A list with a "wall:" line runs on a copy of
# the start with that cluster walled in on every routing layer.
.PHONY: eco-metal-selftest
eco_metal_damaged := $(wildcard tests/eco/damaged/*.changes)

eco-metal-selftest: $(BUILD)/xpic_beam/eco_metal/start.odb
	@failed=0; passed=0; for list in $(eco_metal_damaged); do \
	  name=$$(basename $$list .changes); folder=$(BUILD)/xpic_beam/eco_metal_damaged/$$name; \
	  says=$$(sed -n 's/^# says: //p' $$list); wall=$$(sed -n 's/^# wall: //p' $$list); \
	  rm -rf $$folder; mkdir -p "$$(readlink -m $$folder)"; \
	  if [ -n "$$wall" ]; then \
	    START_ODB=$< DAMAGED_ODB=$$folder/start.odb WALL_CLUSTER=$$wall \
	      $(call layout_script,xpic_beam,tests/eco/wall_cluster.tcl,$$folder/wall.log); \
	  else cp $< $$folder/start.odb; fi; \
	  if $(call metal_eco,xpic_beam,$$list,$$folder) > $$folder/shown.txt; then \
	    echo "FAIL $$name: the ECO stage passed"; failed=$$((failed + 1)); \
	  elif [ -z "$$says" ] || ! grep -q "^Error: .*$$says" $$folder/metal_eco.log; then \
	    echo "FAIL $$name: no error with '$$says' (see $$folder/metal_eco.log)"; failed=$$((failed + 1)); \
	  else echo "PASS $$name: $$(grep -m 1 '^Error: ' $$folder/metal_eco.log)"; passed=$$((passed + 1)); fi; \
	done; echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

$(LEVELS:%=%-eco-metal-signoff): %-eco-metal-signoff: %-eco-metal
	$(call signoff_full,$*_eco)

# SIGN-OFF
# One level at a time, the partition first.
early: $(foreach level,$(LEVELS),$(level)-early)

$(LEVELS:%=%-early): %-early: $(BUILD)/%/1_synth.v
	$(call signoff_early,$*,$<)

# make signoff rebuilds both levels to GDS and runs the sign-off command at
# each level, the partition first, and every check of the project's own on
# the final layouts. Every step runs, and it fails where any step fails.
signoff_steps := $(LEVELS:%=%-signoff) flat clock-entry clock-trees dft power $(LEVELS:%=final-floorplan-%) \
	$(LEVELS:%=final-spares-%) ci-fourstate kit-decks-selftest kit-decks

signoff:
	@checks/steps.sh $(signoff_steps)

$(LEVELS:%=%-signoff): %-signoff: $(BUILD)/%/6_final.odb
	$(call signoff_full,$*)

# The top's run reads the partition's report of the same layout, and compares
# the hand-off views just built with the committed manifest. The partition's
# run is made here only when its report is missing.
xpic_top-signoff: $(BUILD)/handoff/MANIFEST.txt | $(BUILD)/signoff/xpic_beam/report.json

$(BUILD)/signoff/xpic_beam/report.json:
	$(MAKE) --no-print-directory xpic_beam-signoff

# Utilization, keep-outs, pin sides, channels, chain tracing and balance on
# each level's final layout.
final-floorplan-xpic_beam: $(BUILD)/xpic_beam/6_final.odb
	LEVEL=xpic_beam DEF=$(BUILD)/xpic_beam/6_final.def openroad -exit -no_init checks/floorplan.tcl

final-floorplan-xpic_top: $(BUILD)/xpic_top/6_final.odb
	LEVEL=xpic_top DEF=$(BUILD)/xpic_top/6_final.def PARTITION_LEF=$(BUILD)/xpic_beam/xpic_beam.lef \
	  PARTITION_CHAINS="$(partition_chains)" openroad -exit -no_init checks/floorplan.tcl

# Spare cells on each level's final layout: cluster content, reach, ties,
# open outputs, and no spare in a chain, a clock tree or the fill.
.PHONY: spares spare-selftest $(LEVELS:%=final-spares-%)
spares: $(LEVELS:%=final-spares-%)

final-spares-xpic_beam: $(BUILD)/xpic_beam/6_final.odb
	LEVEL=xpic_beam DEF=$(BUILD)/xpic_beam/6_final.def openroad -exit -no_init checks/spares.tcl

final-spares-xpic_top: $(BUILD)/xpic_top/6_final.odb
	LEVEL=xpic_top DEF=$(BUILD)/xpic_top/6_final.def PARTITION_LEF=$(BUILD)/xpic_beam/xpic_beam.lef \
	  openroad -exit -no_init checks/spares.tcl

spare-selftest: $(BUILD)/xpic_beam/6_final.odb
	checks/spare_selftest.sh $(BUILD)/xpic_beam/6_final.def

# CHECKS ACROSS BOTH LEVELS
# The scan shift and memory BIST runs simulate the final netlists. Flat
# timing and insertion delay read both levels' final netlists and
# parasitics. The two-level drop adds the top's strap drop to each
# partition's own drop, fed as in its R0 and its MY placement, and current
# density is read on each level's IR run.
.PHONY: flat power dft
dft: $(BUILD)/xpic_top/6_final.odb
	python3 checks/scan_shift.py xpic_beam --netlist $(BUILD)/xpic_beam/views/xpic_beam.v
	python3 checks/scan_shift.py xpic_top --netlist $(BUILD)/xpic_top/views/xpic_top.v \
	  --beam-netlist $(BUILD)/xpic_beam/views/xpic_beam.v
	checks/mbist_netlist.sh $(BUILD)/xpic_top/views/xpic_top.v $(BUILD)/xpic_beam/views/xpic_beam.v

flat: $(BUILD)/xpic_top/6_final.odb
	@mkdir -p "$$(readlink -m $(BUILD)/flat)"
	THREADS=$(THREADS) sta -no_splash -exit checks/flat_timing.tcl > $(BUILD)/flat/flat_timing.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|FIGURE|NOTE)" $(BUILD)/flat/flat_timing.log; exit $$status
	THREADS=$(THREADS) sta -no_splash -exit checks/insertion_delay.tcl > $(BUILD)/flat/insertion_delay.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|FIGURE|NOTE)" $(BUILD)/flat/insertion_delay.log; exit $$status

# Coupling, noise bound and delay change of every clock and asynchronous reset
# net in the channel, on OpenROAD's extraction with coupling.
.PHONY: clock-entry
clock-entry: $(BUILD)/xpic_top/6_final.odb
	@mkdir -p "$$(readlink -m $(BUILD)/clock_coupling)"
	CLOCK_COUPLING_OUT=$(BUILD)/clock_coupling THREADS=$(THREADS) openroad -exit -no_init checks/clock_coupling.tcl \
	  > $(BUILD)/clock_coupling/clock_coupling.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|FIGURE|NOTE)" $(BUILD)/clock_coupling/clock_coupling.log; exit $$status

# Glitch bound of every clock-tree net at each level, and slack in every mode
# and corner with each tree arc early and late, at each level and then flat
# with both levels' arcs. Every step runs, and the target fails where any
# fails.
.PHONY: clock-trees clock-trees-selftest
clock-trees: $(BUILD)/xpic_top/6_final.odb
	@status=0; for level in $(LEVELS); do \
	  mkdir -p "$$(readlink -m $(BUILD)/clock_trees/$$level)"; \
	  LEVEL=$$level CLOCK_TREES_OUT=$(BUILD)/clock_trees/$$level THREADS=$(THREADS) \
	    openroad -exit -no_init checks/clock_trees.tcl > $(BUILD)/clock_trees/$$level/clock_trees.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|FIGURE|NOTE|SUMMARY|clock_trees:)" $(BUILD)/clock_trees/$$level/clock_trees.log; \
	done; \
	mkdir -p "$$(readlink -m $(BUILD)/clock_trees/flat)"; \
	FLAT_OUT=$(BUILD)/clock_trees/flat THREADS=$(THREADS) sta -no_splash -exit checks/clock_trees_flat.tcl \
	  > $(BUILD)/clock_trees/flat/clock_trees_flat.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|FIGURE|NOTE|clock_trees_flat:)" $(BUILD)/clock_trees/flat/clock_trees_flat.log; \
	exit $$status

# Wire capacitance of the kit's stack by field solution against both rules
# files, and the clock inputs' unity-gain points against the tree glitch
# limit (Specification, Clock trees), each after its self-test.
.PHONY: rc-calibration clock-input-margin
rc-calibration:
	SCRATCH=$(BUILD)/rc_calibration/selftest checks/rc_calibration_selftest.sh
	python3 checks/rc_calibration.py

clock-input-margin:
	python3 checks/clock_input_margin.py --selftest --work $(BUILD)/clock_input_margin/selftest
	python3 checks/clock_input_margin.py --work $(BUILD)/clock_input_margin --at-least 0.35

# The tree check on a damaged partition layout and without its inputs.
clock-trees-selftest: $(BUILD)/xpic_beam/6_final.odb
	BUILD=$(BUILD) THREADS=$(THREADS) checks/clock_trees_selftest.sh

power: $(BUILD)/xpic_top/6_final.odb
	python3 checks/ir_sources.py $(BUILD)/xpic_beam/6_final.def --out signoff
	signoff run signoff/xpic_beam.toml --only power,ir -j $(THREADS) --out $(BUILD)/signoff/xpic_beam.r0
	signoff run signoff/xpic_beam.toml --only power,ir -D placement=my -j $(THREADS) --out $(BUILD)/signoff/xpic_beam.my
	signoff run signoff/xpic_top.toml --only power,ir -j $(THREADS) --out $(BUILD)/signoff/xpic_top.ir
	python3 checks/current_density.py $(BUILD)/signoff/xpic_beam.r0
	python3 checks/current_density.py $(BUILD)/signoff/xpic_top.ir
	python3 checks/flat_ir.py $(BUILD)/signoff/xpic_top.ir --r0 $(BUILD)/signoff/xpic_beam.r0 \
	  --my $(BUILD)/signoff/xpic_beam.my

# The kit's main and extra DRC decks on each level's GDS, cut into tiles that
# run side by side (checks/kit_decks_tiled.py), since sign-off leaves the
# extra rules out of a release of over 10,000 cells. Markers inside the kit's
# SRAM cells are printed and not counted, as sign-off takes the kit's macros
# as black boxes. The self-test runs the check on small layouts that break
# and keep the kit's rules.
KIT_DECK_JOBS ?= $(THREADS)
kit_deck_options = --decks maximal,main --kit-macro RM_IHPSG13_2P_256x32_c2_bm_bist --kit-cells-apart --jobs $(KIT_DECK_JOBS)
.PHONY: kit-decks kit-decks-selftest $(LEVELS:%=kit-decks-%)
kit-decks: $(LEVELS:%=kit-decks-%)

kit-decks-xpic_beam: $(BUILD)/xpic_beam/6_final.odb
	$${PYTHON_EXE:-python3} checks/kit_decks_tiled.py --gds $(BUILD)/xpic_beam/views/xpic_beam.gds \
	  --out $(BUILD)/kit_decks/xpic_beam --tile 600 $(kit_deck_options)

kit-decks-xpic_top: $(BUILD)/xpic_top/6_final.odb
	$${PYTHON_EXE:-python3} checks/kit_decks_tiled.py --gds $(BUILD)/xpic_top/6_final.gds \
	  --out $(BUILD)/kit_decks/xpic_top --tile 700 $(kit_deck_options)

kit-decks-selftest:
	SCRATCH=$(BUILD)/kit_decks/selftest checks/kit_decks_selftest.sh

# Antenna ratios of the top's merged GDS with a stricter copy of the kit's
# deck, derived at run time (checks/antenna_strict.py). It takes about 22
# minutes on one core and is not a step of make signoff or CI.
.PHONY: antenna-strict
antenna-strict: handoff
	python3 checks/antenna_strict.py $(BUILD)/handoff/xpic_top.gds xpic_top $(BUILD)/antenna_strict

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/bench $(BUILD)/sim $(BUILD)/signoff

# CONTINUOUS INTEGRATION
# Each level goes as far as CI_STAGE; the layout checks then read the last
# layout that the level reached. Every step runs, and the summary counts them.
CI_STAGE_xpic_beam ?= final
CI_STAGE_xpic_top ?= final
last_def = $$(ls $(BUILD)/$(1)/[2-6]_*.def | sort | tail -n 1)
partition_chains = $$(sed -n 's/^SCAN [0-9]* chains of //p' $(BUILD)/xpic_beam/3_place.log | sed 's/ flops$$//')

ci_steps := ci-lock $(LEVELS:%=ci-function-%) ci-ring-bench ci-fourstate ci-selftest \
	$(LEVELS:%=ci-flow-%) $(LEVELS:%=ci-early-%) $(LEVELS:%=ci-floorplan-%) \
	$(LEVELS:%=ci-spares-%) ci-spare-selftest $(LEVELS:%=ci-equiv-%) ci-clock-entry ci-clock-trees \
	ci-rc-calibration ci-clock-input-margin ci-kit-decks-selftest

.PHONY: ci ci-lock ci-fourstate ci-selftest ci-spare-selftest

ci:
	@checks/steps.sh $(ci_steps)

ci-lock:
	signoff lock

ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/ci/$*.function

ci-ring-bench:
	$(MAKE) --no-print-directory ring-bench

ci-fourstate:
	tools/fourstate.sh

ci-selftest:
	checks/selftest.sh

ci-flow-%:
	$(MAKE) --no-print-directory $*-$(CI_STAGE_$*)
	python3 checks/flow_gate.py $* --build $(BUILD) --upto $(filter %_$(CI_STAGE_$*),2_floorplan 3_place 4_cts 5_route 5_2_eco 6_final)

ci-early-%:
	$(call signoff_early,$*,$(BUILD)/$*/3_place.def)

ci-floorplan-xpic_beam:
	LEVEL=xpic_beam DEF=$(BUILD)/xpic_beam/2_floorplan.def openroad -exit -no_init checks/floorplan.tcl
	LEVEL=xpic_beam DEF=$(call last_def,xpic_beam) openroad -exit -no_init checks/floorplan.tcl

ci-floorplan-xpic_top:
	LEVEL=xpic_top DEF=$(BUILD)/xpic_top/2_floorplan.def PARTITION_LEF=$(BUILD)/xpic_beam/xpic_beam.lef \
	  openroad -exit -no_init checks/floorplan.tcl
	LEVEL=xpic_top DEF=$(call last_def,xpic_top) PARTITION_LEF=$(BUILD)/xpic_beam/xpic_beam.lef \
	  PARTITION_CHAINS="$(partition_chains)" openroad -exit -no_init checks/floorplan.tcl

# The spare check takes about 6 s a level and its self-test about 50 s, on
# the partition's last layout.
ci-spares-xpic_beam:
	LEVEL=xpic_beam DEF=$(call last_def,xpic_beam) openroad -exit -no_init checks/spares.tcl

ci-spares-xpic_top:
	LEVEL=xpic_top DEF=$(call last_def,xpic_top) PARTITION_LEF=$(BUILD)/xpic_beam/xpic_beam.lef \
	  openroad -exit -no_init checks/spares.tcl

ci-spare-selftest:
	checks/spare_selftest.sh $(call last_def,xpic_beam)

ci-clock-entry:
	$(MAKE) --no-print-directory clock-entry

ci-rc-calibration:
	$(MAKE) --no-print-directory rc-calibration

ci-clock-input-margin:
	$(MAKE) --no-print-directory clock-input-margin

ci-kit-decks-selftest:
	$(MAKE) --no-print-directory kit-decks-selftest

# The tree check may fail only while signoff/pending lists it, and a listed
# row whose check passes must go.
ci-clock-trees:
	$(MAKE) --no-print-directory clock-trees-selftest
	@listed=0; grep -q '^clock_trees ' signoff/pending 2>/dev/null && listed=1; \
	if $(MAKE) --no-print-directory clock-trees; then \
	  if [ $$listed -eq 1 ]; then echo "clock-trees passes: take its row out of signoff/pending"; exit 1; fi; \
	elif [ $$listed -eq 1 ]; then echo "clock-trees fails, as signoff/pending lists (clock_trees)"; \
	else exit 1; fi

ci-equiv-%:
	$(MAKE) --no-print-directory $*-equiv-final LAYOUT_DEF=$(call last_def,$*)

# HAND-OFF VIEWS
include handoff.mk
