THREADS ?= 4
# The router's results repeat exactly only at one thread count, so the
# layout stages always run on this many, whatever THREADS says.
LAYOUT_THREADS := 6

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v

# SYNTHESIS
# $(call synthesize,DESIGN,RTL files)
synthesize = DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) RTL_FILES="$(2)" \
	gatesyn tools/synth.tcl > $(BUILD)/$(1)/1_synth.log 2>&1

# $(call synthesize_in,DESIGN,RTL files,folder)
synthesize_in = DESIGN=$(1) BUILD_DIR=$(3) THREADS=$(THREADS) RTL_FILES="$(2)" \
	gatesyn tools/synth.tcl > $(3)/1_synth.log 2>&1

# PLACE AND ROUTE
# $(call layout,DESIGN,flow folder,stage,stage number)
layout = DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(LAYOUT_THREADS) \
	laypnr -exit flow/$(2)/$(3).tcl > $(BUILD)/$(1)/$(4)_$(3).log 2>&1

# $(call metal_eco,DESIGN,change list,folder)
# The metal-only ECO runs on THREADS, since it is rehearsed on a shared
# machine and its result is judged by sign-off, not compared byte for byte.
# The stage's own lines and any error are shown, and its exit status kept.
metal_eco = ( DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) ECO_DIR=$(3) CHANGE_LIST=$(2) THREADS=$(THREADS) \
	laypnr -exit flow/common/metal_eco.tcl > $(3)/metal_eco.log 2>&1; status=$$?; \
	grep -E "^(ECO|Error)" $(3)/metal_eco.log; exit $$status )

# $(call layout_script,DESIGN,script,log)
layout_script = DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) laypnr -exit $(2) > $(3) 2>&1

# FOUR-STATE SIMULATION
# $(call simulate_list,file list,sources)
simulate_list = { echo "--timescale 1ns/1ps"; echo "-nospecify"; echo "-DFUNCTIONAL"; echo "-DUNIT_DELAY="; \
	for source in $(CELL_MODELS) $(2); do echo $$source; done; } > $(1)
# $(call simulate,file list,bench top,seed,plusargs,period,log)
simulate = poppy sim -f $(1) --top $(2) --seed $(3) $(4) +period_ns=$(5) > $(6) 2>&1

# EQUIVALENCE
# $(call equivalence_job,DESIGN,clocks,folder,more job lines)
# The checker refuses inputs in its working folder and paths through a
# symbolic link, so it runs in the real folder with its inputs one level down.
# Only exit 0 passes. The verdict line is shown either way.
define equivalence_job
	{ echo "input_paths:"; \
	  echo "  - ['ref/$(1).v', 'ref/$(1).v.boxes']"; \
	  echo "  - ['net/netlist.v', 'ref/$(1).v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: ['$(CELL_LIB)', '$(SRAM_LIB)']"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$(foreach clock,$(2),'$(clock)'))]"; \
	  $(if $(word 2,$(2)),echo "control_rule: off";) \
	  $(4) \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(3)/job.yaml
	@cd "$$(readlink -f $(3))" && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  tail -n 1 eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'; exit $$status; }
endef
EQUIV_BUDGET_S := 3600
comma := ,
empty :=
space := $(empty) $(empty)

# $(call equivalence,DESIGN,RTL files,netlist,black boxes,clocks)
# Synthesis writes the hints into equiv/stages.
define equivalence
	rm -rf $(BUILD)/$(1)/equiv/ref $(BUILD)/$(1)/equiv/net
	mkdir -p $(BUILD)/$(1)/equiv/ref $(BUILD)/$(1)/equiv/net
	gatesyn ref --top $(1) --lib $(CELL_LIB) --lib $(SRAM_LIB) $(foreach box,$(4),--blackbox $(box)) \
	  --findings $(BUILD)/$(1)/equiv/ref/findings.txt -o $(BUILD)/$(1)/equiv/ref/$(1).v $(2) \
	  > $(BUILD)/$(1)/equiv/ref.log 2>&1
	cp $(3) $(BUILD)/$(1)/equiv/net/netlist.v
	$(call equivalence_job,$(1),$(5),$(BUILD)/$(1)/equiv,echo "hints: ['stages']";)
endef

# $(call layout_equivalence,DESIGN,RTL files,layout DEF,black boxes,clocks,LEFs of the boxes)
# The netlist is written from the layout's DEF. The chains that placement
# stitched end on scan_out, which the RTL ties low, so that port is taken off
# both sides and scan_en is held low. The synthesis hints are left out, since
# they only slowed the search on layout netlists.
define layout_equivalence
	rm -rf $(BUILD)/$(1)/equiv_final
	mkdir -p "$$(readlink -m $(BUILD))/$(1)/equiv_final/ref" "$$(readlink -m $(BUILD))/$(1)/equiv_final/net"
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) LAYOUT_DEF=$(3) BLOCK_LEFS="$(6)" \
	  NETLIST_FILE=$(BUILD)/$(1)/equiv_final/net/layout.v \
	  openroad -no_splash -exit flow/common/netlist.tcl > $(BUILD)/$(1)/equiv_final/netlist.log 2>&1
	gatesyn ref --top $(1) --lib $(CELL_LIB) --lib $(SRAM_LIB) $(foreach box,$(4),--blackbox $(box)) \
	  --remove-port scan_out --findings $(BUILD)/$(1)/equiv_final/ref/findings.txt \
	  -o $(BUILD)/$(1)/equiv_final/ref/$(1).v $(2) > $(BUILD)/$(1)/equiv_final/ref.log 2>&1
	python3 tools/drop_ports.py $(BUILD)/$(1)/equiv_final/net/layout.v $(BUILD)/$(1)/equiv_final/net/netlist.v \
	  $(1) scan_out
	$(call equivalence_job,$(1),$(5),$(BUILD)/$(1)/equiv_final,echo "constants: {scan_en: 0}";)
endef

# TESTBENCH
# $(call bench_build,bench folder,bench top,files)
bench_build = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j $(THREADS) \
	--top-module $(2) --Mdir $(1)/obj -o $(2) $(CELL_MODELS) $(3) > $(1)/build.log 2>&1
# The simulator stops at the first $$error unless told otherwise.
bench_all_errors := +verilator+error+limit+1000
# $(call bench_run,bench folder,bench top,plusargs,period,log)
bench_run = $(1)/obj/$(2) +verilator+quiet $(3) +period_ns=$(4) > $(5) 2>&1

# SIGN-OFF
# $(call signoff_early,DESIGN,database)
signoff_early = signoff run signoff/$(1).toml -j $(THREADS) --early $(2) --out $(BUILD)/signoff/$(1).early
# $(call signoff_full,DESIGN)
signoff_full = signoff run signoff/$(1).toml -j $(THREADS) $(SIGNOFF_FLAGS)
