# Fill rules of every level
#
# Included after flow/eco.mk. Fill is a stage of its own after each level's
# final stage, which stays as it was: decap cells and the flow's metal fill in
# the database, then the kit's Activ and GatPoly fill on the GDS. A top's filled
# GDS holds the filled partition.
FILL_LEVELS := lane_quad mirror_drive mirror_drive_eco
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_FILLER = $(KIT_KLAYOUT)/tech/scripts/filler.py
KIT_FILL_MACROS = $(wildcard $(KIT_KLAYOUT)/tech/macros/sg13g2_filler_*.lym)
fill_block = $(if $(filter lane_quad,$(1)),lane_quad,$(TOP))
fill_kind = $(if $(filter lane_quad,$(1)),partition,top)
FILL_GDS_INPUTS = $(FLOW_DIR)/fill_gds.py $(KIT_FILLER) $(KIT_FILL_MACROS)
FILL_RULES ?= $(FLOW_DIR)/fill_rules.json

# Decap cells in place of fill cells, and the metal fill
fill_timing_inputs = $(FLOW_DIR)/$(call fill_block,$(1))/func.sdc $(BUILD)/$(1)/6_final_slow.spef \
  $(BUILD)/$(1)/6_final_fast.spef $(if $(filter lane_quad,$(1)),,$(TOP_FLOW)/top.tcl $(PARTITION_SLOW_LIB) $(PARTITION_FAST_LIB))

$(BUILD)/%/6_fill.stamp: $(BUILD)/%/6_final.odb FORCE
	$(call update_stamp,$< $(FLOW_DIR)/fill.tcl $(FLOW_DIR)/$(call fill_block,$*)/setup.tcl $(FLOW_LIB) $(FILL_RULES) \
	  $(call fill_timing_inputs,$*),$(TOOL_VERSIONS))

$(BUILD)/%/6_fill.odb: $(BUILD)/%/6_fill.stamp
	$(call run_stage,6_fill,env BLOCK=$(call fill_block,$*) BUILD_DIR=$(@D) THREADS=$(THREADS) FILL_RULES=$(FILL_RULES) \
	  PARTITION_VIEWS=$(PARTITION_VIEWS) $(OPENROAD) -exit -no_init $(FLOW_DIR)/fill.tcl)
	@grep -h "^Decap fill:\|^Fill guard:\|^Metal fill:" $(@D)/logs/6_fill.log

# Stream the decap-filled level, with the filled partition in a top
fill_stream = $(if $(filter lane_quad,$(1)),\
  $(KLAYOUT) -zz -r scripts/stream_gds.py -rd def=$(2)/6_fill.def -rd lefs="$(KIT_LEF)" -rd layouts="$(KIT_GDS)" \
    -rd top=lane_quad -rd gds=$(2)/6_fill_cells.gds,\
  $(KLAYOUT) -zz -r $(TOP_FLOW)/stream_top.py -rd def=$(2)/6_fill.def -rd lefs="$(TOP_LEF)" -rd layouts="$(TOP_GDS)" \
    -rd blocks="$(BUILD)/$(PARTITION)/6_fill.gds" -rd top=$(TOP) -rd gds=$(2)/6_fill_cells.gds)
fill_stream_inputs = $(if $(filter lane_quad,$(1)),scripts/stream_gds.py $(KIT_LEF) $(KIT_GDS),\
  $(TOP_FLOW)/stream_top.py $(TOP_LEF) $(TOP_GDS) $(BUILD)/$(PARTITION)/6_fill.gds)

# Run the kit's fill script on a prepared copy, for Activ and GatPoly alone
# The script fills inside a seal ring and skips the parts that are named.
kit_fill = env PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_FILLER) \
  -rd output_file=$(1).filled.gds -rd no_metal -rd no_topmetal $(1)

$(BUILD)/mirror_drive/6_fill.gds.stamp $(BUILD)/mirror_drive_eco/6_fill.gds.stamp: $(BUILD)/$(PARTITION)/6_fill.gds

$(BUILD)/%/6_fill.gds.stamp: $(BUILD)/%/6_fill.odb FORCE
	$(call update_stamp,$< $(@D)/6_fill.def $(@D)/6_fill.regions $(call fill_stream_inputs,$*) $(FILL_GDS_INPUTS),\
	  $(TOOL_VERSIONS) $(shell $(KLAYOUT) -v))

$(BUILD)/%/6_fill.gds: $(BUILD)/%/6_fill.gds.stamp
	@rm -rf $(@D)/fill && mkdir -p $(@D)/fill
	$(call run_stage,6_fill_stream,$(call fill_stream,$*,$(@D)))
	$(call run_stage,6_fill_prepare,$(KLAYOUT) -zz -r $(FLOW_DIR)/fill_gds.py -rd step=prepare \
	  -rd gds=$(@D)/6_fill_cells.gds -rd regions=$(@D)/6_fill.regions -rd level=$(call fill_kind,$*) -rd work=$(@D)/fill)
	$(call run_stage,6_fill_device,$(call kit_fill,$(@D)/fill/device.gds))
	$(call run_stage,6_fill_finish,$(KLAYOUT) -zz -r $(FLOW_DIR)/fill_gds.py -rd step=finish \
	  -rd gds=$(@D)/6_fill_cells.gds -rd regions=$(@D)/6_fill.regions -rd level=$(call fill_kind,$*) -rd work=$(@D)/fill \
	  -rd out=$@)
	@grep -h "^fill_gds: " $(@D)/logs/6_fill_finish.log

# Parasitics with the metal fill as grounded metal, for the own checks
# The database holds no fill shapes, so the final stage's parasitics leave the fill out.
fill_rc_layers = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 $(if $(filter lane_quad,$(1)),,TopMetal2)

$(BUILD)/%/6_fill_rc.stamp: $(BUILD)/%/6_fill.gds FORCE
	$(call update_stamp,$< $(@D)/6_fill.odb scripts/fill_extract.tcl scripts/fill_rects.py $(FLOW_DIR)/lib/kit.tcl,\
	  $(TOOL_VERSIONS) $(shell $(KLAYOUT) -v))

$(BUILD)/%/6_fill_slow.spef: $(BUILD)/%/6_fill_rc.stamp
	$(call run_stage,6_fill_rc,env DB=$(@D)/6_fill.odb GDS=$(@D)/6_fill.gds TOP=$(call fill_block,$*) \
	  PREFIX=$(@D)/6_fill THREADS=$(THREADS) FILL_LAYERS="$(call fill_rc_layers,$*)" KLAYOUT=$(KLAYOUT) \
	  $(OPENROAD) -no_init -exit scripts/fill_extract.tcl)
	@grep -h "^fill_extract: .* rectangles added" $(@D)/logs/6_fill_rc.log

fill-%: $(BUILD)/%/6_fill.gds $(BUILD)/%/6_fill_slow.spef ;
fill: $(addprefix fill-,$(FILL_LEVELS))

.PHONY: fill
.PRECIOUS: $(BUILD)/%/6_fill.stamp $(BUILD)/%/6_fill.odb $(BUILD)/%/6_fill.gds.stamp $(BUILD)/%/6_fill.gds \
  $(BUILD)/%/6_fill_rc.stamp $(BUILD)/%/6_fill_slow.spef

# Fill between Metal2 routes on a test layout
# Each gap must take the widest shape of the rules that fits. The platform's fill
# rules, whose 2 um shapes keep 1.0 um from wires, must fail the same check.
FILL_GAPS = $(BUILD)/fill_gaps
FILL_GAPS_TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
fill_gaps_run = env TECH_LEF=$(FILL_GAPS_TECH_LEF) DEF=$(FILL_GAPS)/fill_gaps.def FILL_RULES=$(1) \
  FILLS=$(FILL_GAPS)/$(2).txt $(OPENROAD) -no_init -exit tests/fill_gaps/fill_gaps.tcl > $(FILL_GAPS)/$(2).log 2>&1

test-fill-gaps:
	@rm -rf $(FILL_GAPS) && mkdir -p $(FILL_GAPS)
	python3 tests/fill_gaps/fill_gaps.py write $(FILL_GAPS)/fill_gaps.def
	@$(call fill_gaps_run,$(FILL_RULES),project) || { tail -5 $(FILL_GAPS)/project.log; exit 1; }
	python3 tests/fill_gaps/fill_gaps.py check $(FILL_GAPS)/project.txt
	@$(call fill_gaps_run,$(FLOW_HOME)/platforms/ihp-sg13g2/fill.json,platform) || \
	  { tail -5 $(FILL_GAPS)/platform.log; exit 1; }
	@echo "test fill_gaps_platform: must fail"
	@if python3 tests/fill_gaps/fill_gaps.py check $(FILL_GAPS)/platform.txt > $(FILL_GAPS)/platform_check.log; then \
	  cat $(FILL_GAPS)/platform_check.log; echo "test fill_gaps_platform: the check passed the platform's rules"; exit 1; \
	elif grep -q "^FAIL fill_gaps: 16 of 16 gaps" $(FILL_GAPS)/platform_check.log; then \
	  tail -1 $(FILL_GAPS)/platform_check.log; echo "test fill_gaps_platform: failed as required"; \
	else \
	  cat $(FILL_GAPS)/platform_check.log; echo "test fill_gaps_platform: failed, but not on the expected gaps"; exit 1; \
	fi

.PHONY: test-fill-gaps

# Density of the release top's filled GDS, with the windows that the kit's deck judges
# The partition's figures are its own, alone, which no density rule judges.
density-report: $(BUILD)/mirror_drive_eco/6_fill.gds $(BUILD)/lane_quad/6_fill.gds
	@mkdir -p $(BUILD)/mirror_drive_eco/reports $(BUILD)/lane_quad/reports
	python3 scripts/density_windows.py --gds $< --top $(TOP) --out $(BUILD)/mirror_drive_eco/reports/6_fill.density.txt
	python3 scripts/density_windows.py --gds $(BUILD)/lane_quad/6_fill.gds --top lane_quad \
	  --out $(BUILD)/lane_quad/reports/6_fill.density.txt

.PHONY: density-report
