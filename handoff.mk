# HANDOFF
# Included after the Makefile's own rules, whose BUILD and stage targets it
# takes. The final views of both levels in one folder. All but the netlists with
# supply connections are copies of what the final stage wrote.
HANDOFF := $(BUILD)/handoff
HANDOFF_TOP := xpic_top
HANDOFF_PARTITION := xpic_beam
HANDOFF_INSTANCES := u_beam0 u_beam1 u_beam2 u_beam3
HANDOFF_MODES := func shift mbist
# typ goes in as well, since the SRAM has a typical view.
HANDOFF_CORNERS := slow typ fast
HANDOFF_FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
HANDOFF_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

# Liberty files that the final stage of the top reads at each corner.
handoff_cell_lib_slow = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
handoff_cell_lib_typ = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
handoff_cell_lib_fast = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
handoff_sram_lib_slow = $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
handoff_sram_lib_typ = $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
handoff_sram_lib_fast = $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

.PHONY: handoff handoff-check handoff-selftest

# VIEWS OF THE FINAL STAGE
# $(call handoff_views,level): the files that its final stage writes beside
# the database
handoff_views = $(BUILD)/$(1)/views/$(1).v $(BUILD)/$(1)/views/$(1).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/views/$(1).$(corner).spef)
handoff_top_views := $(call handoff_views,$(HANDOFF_TOP)) $(BUILD)/$(HANDOFF_TOP)/6_final.gds \
	$(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(HANDOFF_TOP)/views/$(HANDOFF_TOP).$(corner).lib)
handoff_partition_views := $(call handoff_views,$(HANDOFF_PARTITION)) \
	$(BUILD)/$(HANDOFF_PARTITION)/views/$(HANDOFF_PARTITION).gds

$(handoff_top_views): $(BUILD)/$(HANDOFF_TOP)/6_final.odb ;
$(handoff_partition_views): $(BUILD)/$(HANDOFF_PARTITION)/6_final.odb ;

# COPIES
# $(call handoff_copy,file in the handoff folder,source)
define handoff_copy
$(HANDOFF)/$(1): $(2)
	@mkdir -p "$$$$(readlink -m $$(@D))"
	cp $$< $$@
handoff_files += $(HANDOFF)/$(1)
endef

handoff_files :=
$(foreach level,$(HANDOFF_TOP) $(HANDOFF_PARTITION), \
  $(eval $(call handoff_copy,$(level).v,$(BUILD)/$(level)/views/$(level).v)) \
  $(eval $(call handoff_copy,$(level).lef,$(BUILD)/$(level)/views/$(level).lef)) \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_copy,$(level).$(corner).spef,$(BUILD)/$(level)/views/$(level).$(corner).spef))))
$(eval $(call handoff_copy,$(HANDOFF_TOP).gds,$(BUILD)/$(HANDOFF_TOP)/6_final.gds))
$(eval $(call handoff_copy,$(HANDOFF_PARTITION).gds,$(BUILD)/$(HANDOFF_PARTITION)/views/$(HANDOFF_PARTITION).gds))
$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_copy,$(HANDOFF_TOP).$(corner).lib,$(BUILD)/$(HANDOFF_TOP)/views/$(HANDOFF_TOP).$(corner).lib)))

# The mode files source their neighbours, so all of the top's constraint
# files go in.
handoff_sdc := $(wildcard constraints/$(HANDOFF_TOP)_*.sdc)
$(foreach sdc,$(handoff_sdc),$(eval $(call handoff_copy,$(notdir $(sdc)),$(sdc))))

# NETLISTS WITH SUPPLIES
$(HANDOFF)/%.pg.v: $(BUILD)/%/6_final.odb flow/handoff/power_netlist.tcl
	@mkdir -p "$$(readlink -m $(@D))"
	NETLIST_FILE=$@ FILL_CELLS="$(HANDOFF_FILL_CELLS)" $(call layout,$*,handoff,power_netlist,handoff)

handoff_files += $(foreach level,$(HANDOFF_TOP) $(HANDOFF_PARTITION),$(HANDOFF)/$(level).pg.v)

# README AND MANIFEST
$(HANDOFF)/README.txt $(HANDOFF)/MANIFEST.txt &: $(handoff_files) flow/handoff/manifest.py
	python3 flow/handoff/manifest.py --folder $(HANDOFF) --out $(HANDOFF)/README.txt \
	  --manifest $(HANDOFF)/MANIFEST.txt \
	  --top $(HANDOFF_TOP) --partition $(HANDOFF_PARTITION) --instances "$(HANDOFF_INSTANCES)" \
	  --modes "$(HANDOFF_MODES)" \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF)/$(HANDOFF_TOP).$(corner).lib \
	    $(handoff_cell_lib_$(corner)) $(handoff_sram_lib_$(corner)))

handoff: $(HANDOFF)/README.txt $(HANDOFF)/MANIFEST.txt

# READ-BACK
# The views as a chip team reads them: the top's model against flat timing of
# both levels' netlists and parasitics, and each abstract against its layout.
handoff-check: handoff
	@mkdir -p "$$(readlink -m $(BUILD)/handoff_check)"
	@status=0; \
	HANDOFF=$(HANDOFF) FLAT_CONSTRAINTS=$(HANDOFF) READBACK_OUT=$(BUILD)/handoff_check THREADS=$(THREADS) \
	  TOP_NETLIST=$(HANDOFF)/$(HANDOFF_TOP).v BEAM_NETLIST=$(HANDOFF)/$(HANDOFF_PARTITION).v \
	  TOP_SPEF_SLOW=$(HANDOFF)/$(HANDOFF_TOP).slow.spef TOP_SPEF_FAST=$(HANDOFF)/$(HANDOFF_TOP).fast.spef \
	  BEAM_SPEF_SLOW=$(HANDOFF)/$(HANDOFF_PARTITION).slow.spef BEAM_SPEF_FAST=$(HANDOFF)/$(HANDOFF_PARTITION).fast.spef \
	  sta -no_splash -exit checks/liberty_readback.tcl > $(BUILD)/handoff_check/liberty_readback.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|FIGURE|NOTE|liberty_readback)" $(BUILD)/handoff_check/liberty_readback.log; \
	$(PYTHON_EXE) checks/lef_readback.py --map $(HANDOFF_MAP) \
	  $(foreach level,$(HANDOFF_TOP) $(HANDOFF_PARTITION),--level $(level) $(HANDOFF)/$(level).lef $(HANDOFF)/$(level).gds) \
	  > $(BUILD)/handoff_check/lef_readback.log 2>&1 || status=1; \
	cat $(BUILD)/handoff_check/lef_readback.log; \
	exit $$status

handoff-selftest:
	checks/handoff_selftest.sh
