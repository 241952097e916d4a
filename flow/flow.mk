# Flow rules for hardened blocks

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= build
BLOCKS ?= lane_quad
RTL_DIRS ?= rtl
THREADS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff
FLOW_LIB := $(wildcard $(FLOW_DIR)/lib/*.tcl)
KIT_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef

# Tool versions and kit location count as inputs of every stage
TOOL_VERSIONS = $(shell $(YOSYS) -V; $(OPENROAD) -version 2>/dev/null | head -1) $(PDK_ROOT)

# Rewrite a stamp when the hash of files $(1) and text $(2) differs from the one it holds
# A stage depends on its stamp alone, so it reruns when the content of an input
# changes and not when only its date does.
define update_stamp
@mkdir -p $(@D)
@{ for file in $(1); do sha256sum "$$file" 2>&1; done; echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F:.stamp=): inputs changed"; fi
endef

SYNTH_INPUTS = $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/lib/kit.tcl $(FLOW_DIR)/$*/setup.tcl \
  $$(cat $(BUILD)/$*/1_synth.files 2>/dev/null || ls $(addsuffix /*.sv,$(RTL_DIRS)))

# Run a stage's tool with its log and print the elapsed time
# On failure the stage's output is removed, so that the next make runs the stage again.
define run_stage
@mkdir -p $(@D)/logs
@echo "$*: $(1) started"
@start=$$(date +%s); \
  if $(2) > $(@D)/logs/$(1).log 2>&1; then \
    echo "$*: $(1) done in $$(( $$(date +%s) - start )) s" | tee -a $(@D)/logs/times.txt; \
  else \
    rm -f $@; tail -25 $(@D)/logs/$(1).log; echo "$*: $(1) failed, see $(@D)/logs/$(1).log"; exit 1; \
  fi
endef

STAGE_ENV = BLOCK=$* BUILD_DIR=$(BUILD)/$* THREADS=$(THREADS) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
  SETUP_EXTRA=$(SETUP_EXTRA)

# Synthesis
# The RTL files are those that the last synthesis read, or every file of RTL_DIRS before the first.
# After a run the stamp is hashed again over the files read, and the netlist is
# dated after it, so that the new file list alone does not rerun synthesis.
$(BUILD)/%/1_synth.stamp: FORCE
	$(call update_stamp,$(SYNTH_INPUTS),$(RTL_DIRS) $(TOOL_VERSIONS))

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.stamp
	$(call run_stage,1_synth,env $(STAGE_ENV) RTL_DIRS="$(RTL_DIRS)" TMPDIR=/tmp $(YOSYS) -c $(FLOW_DIR)/synth.tcl)
	@{ for file in $(SYNTH_INPUTS); do sha256sum "$$file" 2>&1; done; echo '$(RTL_DIRS) $(TOOL_VERSIONS)'; } \
	  | sha256sum > $<
	@touch $@
	@grep -E "Chip area|^cells" $(@D)/synth_stat.txt

# Floorplan, power grid and placement
$(BUILD)/%/2_floorplan.stamp: $(BUILD)/%/1_synth.v FORCE
	$(call update_stamp,$< $(FLOW_DIR)/$*/floorplan.tcl $(FLOW_DIR)/$*/setup.tcl $(FLOW_LIB) $(SETUP_EXTRA) \
	  $(or $(FUNC_SDC),$(FLOW_DIR)/$*/func.sdc),$(TOOL_VERSIONS))

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.stamp
	$(call run_stage,2_floorplan,env $(STAGE_ENV) $(OPENROAD) -exit -no_init $(FLOW_DIR)/$*/floorplan.tcl)

$(BUILD)/%/3_pdn.stamp: $(BUILD)/%/2_floorplan.odb FORCE
	$(call update_stamp,$< $(FLOW_DIR)/$*/pdn.tcl $(FLOW_DIR)/$*/setup.tcl $(FLOW_LIB) $(SETUP_EXTRA) \
	  $(or $(FUNC_SDC),$(FLOW_DIR)/$*/func.sdc),$(TOOL_VERSIONS))

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/3_pdn.stamp
	$(call run_stage,3_pdn,env $(STAGE_ENV) $(OPENROAD) -exit -no_init $(FLOW_DIR)/$*/pdn.tcl)

# The shift mode's constraints are read and timed in a session of their own.
$(BUILD)/%/4_place.stamp: $(BUILD)/%/3_pdn.odb FORCE
	$(call update_stamp,$< $(FLOW_DIR)/$*/place.tcl $(FLOW_DIR)/check_mode.tcl $(FLOW_DIR)/$*/setup.tcl \
	  $(FLOW_LIB) $(SETUP_EXTRA) $(or $(FUNC_SDC),$(FLOW_DIR)/$*/func.sdc) \
	  $(or $(SHIFT_SDC),$(FLOW_DIR)/$*/shift.sdc),$(TOOL_VERSIONS))

$(BUILD)/%/4_place.odb: $(BUILD)/%/4_place.stamp
	$(call run_stage,4_place,env $(STAGE_ENV) $(OPENROAD) -exit -no_init $(FLOW_DIR)/$*/place.tcl)
	$(call run_stage,4_place_shift,env $(STAGE_ENV) MODE=shift $(OPENROAD) -exit -no_init $(FLOW_DIR)/check_mode.tcl)
	@grep -h "setup WNS\|utilization" $(@D)/reports/4_place.timing.txt $(@D)/reports/4_place_shift.timing.txt \
	  $(@D)/reports/4_place.area.txt
	$(call run_stage,4_place_image,$(KLAYOUT) -zz -r scripts/layout_image.py -rd def=$(@D)/4_place.def \
	  -rd lefs="$(KIT_LEF)" -rd image=$(@D)/reports/placed.png)

# Clock tree, with setup and hold repair at both corners
$(BUILD)/%/5_cts.stamp: $(BUILD)/%/4_place.odb FORCE
	$(call update_stamp,$< $(FLOW_DIR)/$*/clock.tcl $(FLOW_DIR)/$*/setup.tcl $(FLOW_LIB) $(SETUP_EXTRA) \
	  $(or $(FUNC_SDC),$(FLOW_DIR)/$*/func.sdc),$(TOOL_VERSIONS))

$(BUILD)/%/5_cts.odb: $(BUILD)/%/5_cts.stamp
	$(call run_stage,5_cts,env $(STAGE_ENV) $(OPENROAD) -exit -no_init $(FLOW_DIR)/$*/clock.tcl)
	@cat $(@D)/reports/5_cts.clock_slow.txt $(@D)/reports/5_cts.timing.txt $(@D)/reports/5_cts.hold_buffers.txt \
	  $(@D)/reports/5_cts.area.txt

# Global route, repair on its parasitics and antenna diodes
$(BUILD)/%/6_1_grt.stamp: $(BUILD)/%/5_cts.odb FORCE
	$(call update_stamp,$< $(FLOW_DIR)/$*/route.tcl $(FLOW_DIR)/$*/setup.tcl $(FLOW_LIB) $(SETUP_EXTRA) \
	  $(or $(FUNC_SDC),$(FLOW_DIR)/$*/func.sdc),$(TOOL_VERSIONS))

$(BUILD)/%/6_1_grt.odb: $(BUILD)/%/6_1_grt.stamp
	$(call run_stage,6_1_grt,env $(STAGE_ENV) $(OPENROAD) -exit -no_init $(FLOW_DIR)/$*/route.tcl)
	@grep -h -A10 "GRT-0096" $(@D)/logs/6_1_grt.log | tail -3
	@cat $(@D)/reports/6_1_grt.clock_slow.txt $(@D)/reports/6_1_grt.timing.txt $(@D)/reports/6_1_grt.hold_buffers.txt

# Detailed route
$(BUILD)/%/6_2_drt.stamp: $(BUILD)/%/6_1_grt.odb FORCE
	$(call update_stamp,$< $(FLOW_DIR)/$*/detail_route.tcl $(FLOW_DIR)/$*/setup.tcl $(FLOW_LIB) $(SETUP_EXTRA),$(TOOL_VERSIONS))

$(BUILD)/%/6_2_drt.odb: $(BUILD)/%/6_2_drt.stamp
	$(call run_stage,6_2_drt,env $(STAGE_ENV) $(OPENROAD) -exit -no_init $(FLOW_DIR)/$*/detail_route.tcl)
	@grep -h "Number of violations" $(@D)/logs/6_2_drt.log | tail -1
	@grep -h "Antenna violations after" $(@D)/logs/6_2_drt.log

# Fill, final database, netlist and parasitics
$(BUILD)/%/6_final.stamp: $(BUILD)/%/6_2_drt.odb FORCE
	$(call update_stamp,$< $(FLOW_DIR)/$*/final.tcl $(FLOW_DIR)/$*/setup.tcl $(FLOW_LIB) $(SETUP_EXTRA) \
	  $(or $(FUNC_SDC),$(FLOW_DIR)/$*/func.sdc),$(TOOL_VERSIONS))

$(BUILD)/%/6_final.odb: $(BUILD)/%/6_final.stamp
	$(call run_stage,6_final,env $(STAGE_ENV) $(OPENROAD) -exit -no_init $(FLOW_DIR)/$*/final.tcl)
	@cat $(@D)/reports/6_final.clock_slow.txt $(@D)/reports/6_final.timing.txt $(@D)/reports/6_final.hold_buffers.txt \
	  $(@D)/reports/6_final.area.txt
	$(call run_stage,6_final_image,$(KLAYOUT) -zz -r scripts/layout_image.py -rd def=$(@D)/6_final.def \
	  -rd lefs="$(KIT_LEF)" -rd image=$(@D)/reports/routed.png)

# GDS from the kit's cell and SRAM layouts
KIT_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds

$(BUILD)/%/6_final.gds.stamp: $(BUILD)/%/6_final.odb FORCE
	$(call update_stamp,$< $(@D)/6_final.def scripts/stream_gds.py $(KIT_LEF) $(KIT_GDS),$(TOOL_VERSIONS) $(shell $(KLAYOUT) -v))

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.gds.stamp
	$(call run_stage,6_final_gds,$(KLAYOUT) -zz -r scripts/stream_gds.py -rd def=$(@D)/6_final.def \
	  -rd lefs="$(KIT_LEF)" -rd layouts="$(KIT_GDS)" -rd top=$* -rd gds=$@)

# Abstract and timing views, one corner per session
$(BUILD)/%/6_views.stamp: $(BUILD)/%/6_final.odb FORCE
	$(call update_stamp,$< $(FLOW_DIR)/$*/views.tcl $(FLOW_DIR)/$*/setup.tcl $(FLOW_LIB) $(SETUP_EXTRA) \
	  $(wildcard $(@D)/6_final_*.spef) $(or $(FUNC_SDC),$(FLOW_DIR)/$*/func.sdc),$(TOOL_VERSIONS))

$(BUILD)/%/6_views.txt: $(BUILD)/%/6_views.stamp
	$(call run_stage,6_views_slow,env $(STAGE_ENV) CORNER=slow $(OPENROAD) -exit -no_init $(FLOW_DIR)/$*/views.tcl)
	$(call run_stage,6_views_typ,env $(STAGE_ENV) CORNER=typ $(OPENROAD) -exit -no_init $(FLOW_DIR)/$*/views.tcl)
	$(call run_stage,6_views_fast,env $(STAGE_ENV) CORNER=fast $(OPENROAD) -exit -no_init $(FLOW_DIR)/$*/views.tcl)
	@cd $(@D) && sha256sum $*.lef $*_slow.lib $*_typ.lib $*_fast.lib 6_final.v 6_final_*.spef > $(@F)
	@cat $(@D)/reports/6_views.clock_*.txt $(@D)/reports/6_views_*.timing.txt | grep "insertion\|WNS"

# Checks of the placed block
check-floorplan-%: $(BUILD)/%/4_place.odb
	@mkdir -p $(BUILD)/$*/logs
	@status=0; env BLOCK=$* BUILD_DIR=$(BUILD)/$* DATABASE=$< $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
	  > $(BUILD)/$*/logs/check_floorplan.log 2>&1 || status=$$?; \
	  grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components" $(BUILD)/$*/logs/check_floorplan.log; exit $$status

early-%: $(BUILD)/%/4_place.odb
	$(SIGNOFF) run -j $(THREADS) signoff/$*.toml --early $< --out $(BUILD)/$*/early

test-check-floorplan-%: $(BUILD)/%/4_place.odb
	env BLOCK=$* BUILD_DIR=$(BUILD)/$* $(OPENROAD) -exit -no_init tests/check_floorplan_bad.tcl

# Stages of every block
synth-%: $(BUILD)/%/1_synth.v ;
floorplan-%: $(BUILD)/%/2_floorplan.odb ;
pdn-%: $(BUILD)/%/3_pdn.odb ;
place-%: $(BUILD)/%/4_place.odb ;
cts-%: $(BUILD)/%/5_cts.odb ;
grt-%: $(BUILD)/%/6_1_grt.odb ;
route-%: $(BUILD)/%/6_2_drt.odb ;
final-%: $(BUILD)/%/6_final.odb ;
gds-%: $(BUILD)/%/6_final.gds ;
views-%: $(BUILD)/%/6_views.txt ;
handoff-%: $(BUILD)/%/6_final.gds $(BUILD)/%/6_views.txt ;

synth: $(addprefix synth-,$(BLOCKS))
floorplan: $(addprefix floorplan-,$(BLOCKS))
pdn: $(addprefix pdn-,$(BLOCKS))
place: $(addprefix place-,$(BLOCKS))
handoff-blocks: $(addprefix handoff-,$(BLOCKS))
check-floorplan: $(addprefix check-floorplan-,$(BLOCKS))
test-check-floorplan: $(addprefix test-check-floorplan-,$(BLOCKS))

.PHONY: synth floorplan pdn place handoff-blocks check-floorplan test-check-floorplan
.PRECIOUS: $(BUILD)/%/1_synth.stamp $(BUILD)/%/2_floorplan.stamp $(BUILD)/%/3_pdn.stamp $(BUILD)/%/4_place.stamp \
  $(BUILD)/%/5_cts.stamp $(BUILD)/%/6_1_grt.stamp $(BUILD)/%/6_2_drt.stamp $(BUILD)/%/6_final.stamp \
  $(BUILD)/%/6_final.gds.stamp $(BUILD)/%/6_views.stamp \
  $(BUILD)/%/1_synth.v $(BUILD)/%/2_floorplan.odb $(BUILD)/%/3_pdn.odb $(BUILD)/%/4_place.odb \
  $(BUILD)/%/5_cts.odb $(BUILD)/%/6_1_grt.odb $(BUILD)/%/6_2_drt.odb $(BUILD)/%/6_final.odb \
  $(BUILD)/%/6_final.gds $(BUILD)/%/6_views.txt
FORCE:
