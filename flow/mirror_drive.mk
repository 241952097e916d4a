# Flow rules for the top, mirror_drive
#
# Included after flow/flow.mk, whose stamps and stage runner these rules use, so
# each stage reruns only when the content of one of its inputs changes. The
# partition enters as a hard macro, by the views that its own build writes, or
# until then by an abstract of its latest database.

TOP := mirror_drive
TOP_BUILD := $(BUILD)/$(TOP)
TOP_FLOW := $(FLOW_DIR)/$(TOP)
TOP_THREADS ?= 6
STA ?= sta
PARTITION := lane_quad
PARTITION_SDC := $(FLOW_DIR)/$(PARTITION)/func.sdc
PARTITION_ODB ?= $(firstword $(wildcard $(addprefix $(BUILD)/$(PARTITION)/,4_place.odb 3_pdn.odb 2_floorplan.odb)))
ABSTRACT_DIR := $(BUILD)/flow_top/views
PARTITION_VIEWS ?= $(if $(wildcard $(BUILD)/$(PARTITION)/$(PARTITION).lef),$(BUILD)/$(PARTITION),$(ABSTRACT_DIR))
PARTITION_LEF = $(PARTITION_VIEWS)/$(PARTITION).lef
PARTITION_SLOW_LIB = $(PARTITION_VIEWS)/$(PARTITION)_slow.lib
PARTITION_TYP_LIB = $(PARTITION_VIEWS)/$(PARTITION)_typ.lib
PARTITION_FAST_LIB = $(PARTITION_VIEWS)/$(PARTITION)_fast.lib
TOP_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef $(PARTITION_LEF)
TOP_SDC = $(or $(FUNC_SDC),$(TOP_FLOW)/func.sdc)
TOP_SHIFT_SDC = $(or $(SHIFT_SDC),$(TOP_FLOW)/shift.sdc)
TOP_SCRIPTS = $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/top.tcl $(FLOW_LIB) $(SETUP_EXTRA)
TOP_ENV = BLOCK=$(TOP) BUILD_DIR=$(TOP_BUILD) THREADS=$(TOP_THREADS) PARTITION_VIEWS=$(PARTITION_VIEWS) \
  FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) SETUP_EXTRA=$(SETUP_EXTRA)

# Partition abstract and timing views, one corner per session
$(ABSTRACT_DIR)/$(PARTITION).stamp: FORCE
	@test -n "$(PARTITION_ODB)" || { echo "$(PARTITION): no database in $(BUILD)/$(PARTITION) to abstract"; exit 1; }
	$(call update_stamp,$(PARTITION_ODB) $(PARTITION_SDC) $(TOP_FLOW)/partition_views.tcl $(TOP_FLOW)/setup.tcl \
	  $(FLOW_DIR)/lib/kit.tcl $(FLOW_DIR)/lib/sdc.tcl $(FLOW_DIR)/lib/floorplan.tcl,$(PARTITION_ODB) $(TOOL_VERSIONS))

views_command = env CORNER=$(1) VIEWS_DIR=$(ABSTRACT_DIR) PARTITION_ODB=$(PARTITION_ODB) \
  PARTITION_SDC=$(PARTITION_SDC) THREADS=$(TOP_THREADS) $(OPENROAD) -exit -no_init $(TOP_FLOW)/partition_views.tcl

$(ABSTRACT_DIR)/$(PARTITION).lef: $(ABSTRACT_DIR)/%.lef: $(ABSTRACT_DIR)/%.stamp
	@echo "$*: abstract from $(PARTITION_ODB)"
	$(call run_stage,views_slow,$(call views_command,slow))
	$(call run_stage,views_typ,$(call views_command,typ))
	$(call run_stage,views_fast,$(call views_command,fast))

# Build the abstract only while the partition's build has no views of its own
TOP_VIEWS_TARGET = $(if $(filter $(ABSTRACT_DIR),$(PARTITION_VIEWS)),$(ABSTRACT_DIR)/$(PARTITION).lef)

# Synthesis with the partition as a black box
$(TOP_BUILD)/1_synth.stamp: $(BUILD)/%/1_synth.stamp: FORCE
	$(call update_stamp,$(FLOW_DIR)/synth.tcl $(FLOW_DIR)/lib/kit.tcl $(TOP_FLOW)/setup.tcl \
	  $$(cat $(TOP_BUILD)/1_synth.files 2>/dev/null || ls $(addsuffix /*.sv,$(RTL_DIRS))),$(RTL_DIRS) $(TOOL_VERSIONS))

$(TOP_BUILD)/1_synth.v: $(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.stamp
	$(call run_stage,1_synth,env $(TOP_ENV) RTL_DIRS="$(RTL_DIRS)" TMPDIR=/tmp $(YOSYS) -c $(FLOW_DIR)/synth.tcl)
	@grep -E "Chip area|cells$$" $(@D)/synth_stat.txt

# Floorplan, power grid and placement
$(TOP_BUILD)/2_floorplan.stamp: $(BUILD)/%/2_floorplan.stamp: $(BUILD)/%/1_synth.v $(TOP_VIEWS_TARGET) FORCE
	$(call update_stamp,$< $(PARTITION_LEF) $(PARTITION_SLOW_LIB) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pins.tcl \
	  $(TOP_SCRIPTS) $(TOP_SDC),$(PARTITION_VIEWS) $(TOOL_VERSIONS))

$(TOP_BUILD)/2_floorplan.odb: $(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.stamp
	$(call run_stage,2_floorplan,env $(TOP_ENV) $(OPENROAD) -exit -no_init $(TOP_FLOW)/floorplan.tcl)

$(TOP_BUILD)/3_pdn.stamp: $(BUILD)/%/3_pdn.stamp: $(BUILD)/%/2_floorplan.odb FORCE
	$(call update_stamp,$< $(PARTITION_SLOW_LIB) $(TOP_FLOW)/pdn.tcl $(TOP_SCRIPTS) $(TOP_SDC),$(TOOL_VERSIONS))

$(TOP_BUILD)/3_pdn.odb: $(BUILD)/%/3_pdn.odb: $(BUILD)/%/3_pdn.stamp
	$(call run_stage,3_pdn,env $(TOP_ENV) $(OPENROAD) -exit -no_init $(TOP_FLOW)/pdn.tcl)

# The shift mode's constraints are read and timed in a session of their own.
$(TOP_BUILD)/4_place.stamp: $(BUILD)/%/4_place.stamp: $(BUILD)/%/3_pdn.odb FORCE
	$(call update_stamp,$< $(PARTITION_SLOW_LIB) $(PARTITION_LEF) $(TOP_FLOW)/place.tcl $(TOP_FLOW)/mode.tcl \
	  $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_SHIFT_SDC) scripts/layout_image.py,$(TOOL_VERSIONS))

$(TOP_BUILD)/4_place.odb: $(BUILD)/%/4_place.odb: $(BUILD)/%/4_place.stamp
	$(call run_stage,4_place,env $(TOP_ENV) $(OPENROAD) -exit -no_init $(TOP_FLOW)/place.tcl)
	$(call run_stage,4_place_shift,env $(TOP_ENV) MODE=shift $(OPENROAD) -exit -no_init $(TOP_FLOW)/mode.tcl)
	@grep -h "setup WNS\|utilization" $(@D)/reports/4_place.timing.txt $(@D)/reports/4_place_shift.timing.txt \
	  $(@D)/reports/4_place.area.txt
	$(call run_stage,4_place_image,$(KLAYOUT) -zz -r scripts/layout_image.py -rd def=$(@D)/4_place.def \
	  -rd lefs="$(TOP_LEF)" -rd image=$(@D)/reports/placed.png)

# Clock trees at the slow corner, then setup and hold repair at both corners
$(TOP_BUILD)/5_cts.stamp: $(BUILD)/%/5_cts.stamp: $(BUILD)/%/4_place.odb FORCE
	$(call update_stamp,$< $(PARTITION_SLOW_LIB) $(PARTITION_FAST_LIB) $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/tree.tcl \
	  $(TOP_FLOW)/clock_repair.tcl $(TOP_FLOW)/mode.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_SHIFT_SDC),$(TOOL_VERSIONS))

$(TOP_BUILD)/5_cts.odb: $(BUILD)/%/5_cts.odb: $(BUILD)/%/5_cts.stamp
	$(call run_stage,5_1_tree,env $(TOP_ENV) $(OPENROAD) -exit -no_init $(TOP_FLOW)/clock.tcl)
	$(call run_stage,5_cts,env $(TOP_ENV) $(OPENROAD) -exit -no_init $(TOP_FLOW)/clock_repair.tcl)
	$(call run_stage,5_cts_shift,env $(TOP_ENV) MODE=shift STAGE=5_cts $(OPENROAD) -exit -no_init $(TOP_FLOW)/mode.tcl)
	@head -qn1 $(@D)/reports/5_cts.clock_*.txt
	@cat $(@D)/reports/5_cts.timing.txt $(@D)/reports/5_cts_shift.timing.txt $(@D)/reports/5_cts.hold_buffers.txt \
	  $(@D)/reports/5_cts.area.txt
	@head -qn1 $(@D)/reports/5_cts.electrical_limits.txt $(@D)/reports/5_cts_shift.electrical_limits.txt

# Global route, with diodes at the partitions' pins, repair on its parasitics and antenna diodes
$(TOP_BUILD)/6_1_grt.stamp: $(BUILD)/%/6_1_grt.stamp: $(BUILD)/%/5_cts.odb FORCE
	$(call update_stamp,$< $(PARTITION_SLOW_LIB) $(PARTITION_FAST_LIB) $(PARTITION_LEF) $(TOP_FLOW)/route.tcl \
	  $(TOP_FLOW)/tree.tcl $(TOP_SCRIPTS) $(TOP_SDC),$(TOOL_VERSIONS))

$(TOP_BUILD)/6_1_grt.odb: $(BUILD)/%/6_1_grt.odb: $(BUILD)/%/6_1_grt.stamp
	$(call run_stage,6_1_grt,env $(TOP_ENV) $(OPENROAD) -exit -no_init $(TOP_FLOW)/route.tcl)
	@grep -h -A12 "GRT-0096" $(@D)/logs/6_1_grt.log > $(@D)/reports/6_1_grt.overflow.txt
	@tail -4 $(@D)/reports/6_1_grt.overflow.txt
	@head -qn1 $(@D)/reports/6_1_grt.clock_*.txt
	@cat $(@D)/reports/6_1_grt.timing.txt $(@D)/reports/6_1_grt.hold_buffers.txt
	@head -qn1 $(@D)/reports/6_1_grt.electrical_limits.txt

# Detailed route
$(TOP_BUILD)/6_2_drt.stamp: $(BUILD)/%/6_2_drt.stamp: $(BUILD)/%/6_1_grt.odb FORCE
	$(call update_stamp,$< $(PARTITION_LEF) $(TOP_FLOW)/detail_route.tcl $(TOP_SCRIPTS),$(TOOL_VERSIONS))

$(TOP_BUILD)/6_2_drt.odb: $(BUILD)/%/6_2_drt.odb: $(BUILD)/%/6_2_drt.stamp
	$(call run_stage,6_2_drt,env $(TOP_ENV) $(OPENROAD) -exit -no_init $(TOP_FLOW)/detail_route.tcl)
	@grep -h "Antenna violations after\|Total number of violations" $(@D)/logs/6_2_drt.log | tail -2

# Repair on the extracted routes, routing the changed nets again
$(TOP_BUILD)/6_3_eco.stamp: $(BUILD)/%/6_3_eco.stamp: $(BUILD)/%/6_2_drt.odb FORCE
	$(call update_stamp,$< $(PARTITION_SLOW_LIB) $(PARTITION_FAST_LIB) $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/clock_trim.tcl \
	  $(TOP_FLOW)/tree.tcl $(TOP_SCRIPTS) $(TOP_SDC),$(TOOL_VERSIONS))

$(TOP_BUILD)/6_3_eco.odb: $(BUILD)/%/6_3_eco.odb: $(BUILD)/%/6_3_eco.stamp
	$(call run_stage,6_3_eco,env $(TOP_ENV) $(OPENROAD) -exit -no_init $(TOP_FLOW)/eco.tcl)
	@cat $(@D)/reports/6_3_extracted.timing.txt
	@head -qn1 $(@D)/reports/6_3_extracted.electrical_limits.txt
	@grep -h "ECO:\|Antenna violations after" $(@D)/logs/6_3_eco.log
	@grep -h "re-trim" $(@D)/logs/6_3_eco.log
	@head -qn1 $(@D)/reports/6_3_untrimmed.clock_core_slow_late.txt $(@D)/reports/6_3_trimmed.clock_core_slow_late.txt

# Hold repair on the extracted ECO routes, which are extracted in a session of
# their own, in two rounds, stopping when fast hold ends under the margin
$(TOP_BUILD)/6_4_hold.stamp: $(BUILD)/%/6_4_hold.stamp: $(BUILD)/%/6_3_eco.odb FORCE
	$(call update_stamp,$< $(PARTITION_SLOW_LIB) $(PARTITION_FAST_LIB) $(PARTITION_LEF) $(TOP_FLOW)/hold_eco.tcl \
	  $(TOP_SCRIPTS) $(TOP_SDC),$(TOOL_VERSIONS))

hold_round = env $(TOP_ENV) HOLD_IN=$(1) HOLD_OUT=$(2) HOLD_LAST=$(3) $(4) $(OPENROAD) -exit -no_init $(TOP_FLOW)/hold_eco.tcl

$(TOP_BUILD)/6_4_hold.odb: $(BUILD)/%/6_4_hold.odb: $(BUILD)/%/6_4_hold.stamp
	$(call run_stage,6_4_extract,$(call hold_round,6_3_eco,6_4_hold_1,0,HOLD_STEP=extract))
	$(call run_stage,6_4_hold_1,$(call hold_round,6_3_eco,6_4_hold_1,0,))
	$(call run_stage,6_4_hold,$(call hold_round,6_4_hold_1,6_4_hold,1,))
	@cat $(@D)/reports/6_4_hold_1_extracted.timing.txt $(@D)/reports/6_4_hold_1.timing.txt \
	  $(@D)/reports/6_4_hold.timing.txt $(@D)/reports/6_4_hold.hold_buffers.txt
	@head -qn1 $(@D)/reports/6_4_hold.electrical_limits.txt
	@grep -h "Hold ECO:" $(@D)/logs/6_4_hold_1.log $(@D)/logs/6_4_hold.log

# Fill, final database, netlist and parasitics, stopping on any pin over its
# slew, load or fanout limit
$(TOP_BUILD)/6_final.stamp: $(BUILD)/%/6_final.stamp: $(BUILD)/%/6_4_hold.odb FORCE
	$(call update_stamp,$< $(PARTITION_SLOW_LIB) $(PARTITION_FAST_LIB) $(TOP_FLOW)/final.tcl $(TOP_FLOW)/tree.tcl \
	  $(TOP_SCRIPTS) $(TOP_SDC) scripts/layout_image.py,$(TOOL_VERSIONS))

$(TOP_BUILD)/6_final.odb: $(BUILD)/%/6_final.odb: $(BUILD)/%/6_final.stamp
	$(call run_stage,6_final,env $(TOP_ENV) $(OPENROAD) -exit -no_init $(TOP_FLOW)/final.tcl)
	@head -qn1 $(@D)/reports/6_final.clock_*.txt
	@cat $(@D)/reports/6_final.timing.txt $(@D)/reports/6_final.hold_buffers.txt $(@D)/reports/6_final.area.txt
	@head -qn1 $(@D)/reports/6_final.electrical_limits.txt
	$(call run_stage,6_final_image,$(KLAYOUT) -zz -r scripts/layout_image.py -rd def=$(@D)/6_final.def \
	  -rd lefs="$(TOP_LEF)" -rd image=$(@D)/reports/routed.png)

# GDS from the kit's cell and SRAM layouts, with the partition's own GDS read on top
TOP_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds
PARTITION_GDS = $(BUILD)/$(PARTITION)/6_final.gds

$(TOP_BUILD)/6_final.gds.stamp: $(BUILD)/%/6_final.gds.stamp: $(BUILD)/%/6_final.odb FORCE
	$(call update_stamp,$< $(@D)/6_final.def $(TOP_FLOW)/stream_top.py $(TOP_LEF) $(TOP_GDS) $(PARTITION_GDS),\
	  $(TOOL_VERSIONS) $(shell $(KLAYOUT) -v))

$(TOP_BUILD)/6_final.gds: $(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.gds.stamp
	$(call run_stage,6_final_gds,$(KLAYOUT) -zz -r $(TOP_FLOW)/stream_top.py -rd def=$(@D)/6_final.def \
	  -rd lefs="$(TOP_LEF)" -rd layouts="$(TOP_GDS)" -rd blocks="$(PARTITION_GDS)" -rd top=$* -rd gds=$@)
	@grep "stream_top: wrote" $(@D)/logs/6_final_gds.log

# Abstract and timing views of the top, one corner per session, with the
# partitions' views of the same corner, then the abstract checked against the
# final database
$(TOP_BUILD)/6_views.stamp: $(BUILD)/%/6_views.stamp: $(BUILD)/%/6_final.odb FORCE
	$(call update_stamp,$< $(wildcard $(@D)/6_final_*.spef) $(PARTITION_SLOW_LIB) $(PARTITION_TYP_LIB) \
	  $(PARTITION_FAST_LIB) $(TOP_FLOW)/views.tcl $(TOP_FLOW)/tree.tcl $(TOP_FLOW)/floorplan_rules.tcl \
	  scripts/check_abstract.tcl $(TOP_SCRIPTS) $(TOP_SDC),$(TOOL_VERSIONS))

top_views_command = env $(TOP_ENV) CORNER=$(1) $(OPENROAD) -exit -no_init $(TOP_FLOW)/views.tcl

$(TOP_BUILD)/6_views.txt: $(BUILD)/%/6_views.txt: $(BUILD)/%/6_views.stamp
	$(call run_stage,6_views_slow,$(call top_views_command,slow))
	$(call run_stage,6_views_typ,$(call top_views_command,typ))
	$(call run_stage,6_views_fast,$(call top_views_command,fast))
	$(call run_stage,6_views_check,env BUILD=$(BUILD) $(OPENROAD) -exit -no_init scripts/check_abstract.tcl)
	@grep -h "^PASS check_abstract" $(@D)/logs/6_views_check.log
	@cd $(@D) && sha256sum $*.lef $*_slow.lib $*_typ.lib $*_fast.lib > $(@F)
	@grep -h "WNS\|insertion" $(@D)/reports/6_views_*.timing.txt $(@D)/reports/6_views.clock_core_*_mid.txt

# Clock power of the top's trees by role at one stage, typical corner
# The switching activity is the annotation that a sign-off power run writes
# from the bench's workload. A stage with a typical SPEF is read with it, an
# earlier one with wires estimated from placement.
CLOCK_POWER_STAGE ?= 6_final
CLOCK_POWER_ACTIVITY ?= $(BUILD)/signoff/$(TOP)/activity/activity.tcl

clock-power:
	@test -r $(CLOCK_POWER_ACTIVITY) || { echo "clock-power: no activity in $(CLOCK_POWER_ACTIVITY)"; exit 1; }
	env $(TOP_ENV) STAGE=$(CLOCK_POWER_STAGE) ACTIVITY=$(CLOCK_POWER_ACTIVITY) \
	  SPEF=$(wildcard $(TOP_BUILD)/$(CLOCK_POWER_STAGE)_typ.spef) \
	  $(OPENROAD) -exit -no_init $(TOP_FLOW)/clock_power.tcl > $(TOP_BUILD)/logs/$(CLOCK_POWER_STAGE)_clock_power.log 2>&1 || \
	  { tail -5 $(TOP_BUILD)/logs/$(CLOCK_POWER_STAGE)_clock_power.log; exit 1; }
	@cat $(TOP_BUILD)/reports/$(CLOCK_POWER_STAGE).tree_power.txt

.PHONY: clock-power

# Flat clock and timing reports of the top with the partition's netlist and
# parasitics, by the project's own scripts, one session per corner and mode
FLAT_DIR = $(TOP_BUILD)/reports/flat

flat-$(TOP): $(TOP_BUILD)/6_final.odb
	@mkdir -p $(FLAT_DIR)
	@for corner in slow fast; do \
	  env CORNER=$$corner THREADS=$(TOP_THREADS) OUT_DIR=$(FLAT_DIR) $(STA) -no_splash -exit scripts/clock_report.tcl \
	    > $(FLAT_DIR)/clock_$$corner.log 2>&1 || exit 1; \
	  grep -h "^clock_report: core\|^PASS\|^FAIL" $(FLAT_DIR)/clock_$$corner.log; \
	  for mode in func shift; do \
	    env MODE=$$mode CORNER=$$corner THREADS=$(TOP_THREADS) OUT_DIR=$(FLAT_DIR) $(STA) -no_splash -exit \
	      scripts/flat_timing.tcl > $(FLAT_DIR)/timing_$${mode}_$$corner.log 2>&1 || exit 1; \
	    grep -h "^PASS\|^FAIL" $(FLAT_DIR)/timing_$${mode}_$$corner.log; \
	  done; \
	done

# Early sign-off of the top's constraints on its placed database
early-$(TOP): $(TOP_BUILD)/4_place.odb
	$(SIGNOFF) run -j $(TOP_THREADS) signoff/$(TOP).toml --early $< --out $(BUILD)/flow_top/early

partition-views: $(TOP_VIEWS_TARGET)

.PHONY: early-$(TOP) partition-views flat-$(TOP)
