# ECO rules for the release 1.2 top, mirror_drive_eco
#
# Included after flow/mirror_drive.mk. The release 1.1 top is built by its own
# rules from the frozen RTL and scripts. The ECO's RTL and bench are copies of
# rtl/ and tb/ under $(BUILD)/eco with the patches of eco/ applied, and its
# layout starts from the release 1.1 top's final database.

ECO := mirror_drive_eco
ECO_SOURCES := $(BUILD)/eco
ECO_BUILD := $(BUILD)/$(ECO)
ECO_FLOW := $(FLOW_DIR)/$(ECO)
ECO_PATCHES := eco/rtl.patch eco/tb.patch

# Patched copies of the RTL and bench
# patch runs without fuzz, so a frozen file that no longer matches its hunk stops the build.
$(ECO_SOURCES)/sources.stamp: FORCE
	$(call update_stamp,$(wildcard rtl/*.sv tb/*.sv tb/models/*) $(ECO_PATCHES) scripts/eco/apply_patches.sh,)

$(ECO_SOURCES)/sources.txt: $(ECO_SOURCES)/sources.stamp scripts/eco/apply_patches.sh
	@scripts/eco/apply_patches.sh . $(@D) $(ECO_PATCHES)

eco-sources: $(ECO_SOURCES)/sources.txt

# A frozen file changed under a hunk of the RTL patch must stop the copy
ECO_TEST = $(BUILD)/eco_test

test-eco-sources:
	@rm -rf $(ECO_TEST) && mkdir -p $(ECO_TEST)/frozen
	@cp -r rtl tb $(ECO_TEST)/frozen/
	sed -i 's/INDEX_FIELD_COUNT  = 4.d13;/INDEX_FIELD_COUNT  = 4'"'"'d15;/' $(ECO_TEST)/frozen/rtl/register_bank.sv
	@! cmp -s rtl/register_bank.sv $(ECO_TEST)/frozen/rtl/register_bank.sv || \
	  { echo "test eco-sources: the line under the patch's hunk was not found"; exit 1; }
	@if scripts/eco/apply_patches.sh $(ECO_TEST)/frozen $(ECO_TEST)/patched $(ECO_PATCHES) > $(ECO_TEST)/log 2>&1; then \
	  echo "test eco-sources: the patch applied to a changed frozen file"; exit 1; \
	elif grep -q "eco/rtl.patch does not apply to the frozen files" $(ECO_TEST)/log; then \
	  grep "does not apply" $(ECO_TEST)/log; echo "test eco-sources: failed as required"; \
	else \
	  cat $(ECO_TEST)/log; echo "test eco-sources: failed, but not for the required reason"; exit 1; \
	fi

.PHONY: eco-sources test-eco-sources

# Fabric reset across the last CAL_DATA write of a load, every nanosecond
test-load-reset: $(ECO_SOURCES)/sources.txt
	BUILD_DIR=$(BUILD)/load_reset tests/load_reset/run.sh $(ECO_SOURCES) 1.0

# Fabric reset across the core edge that serves a register access
# The test build spreads the bridge's resets over 0 to 400 ps and delays hresetn
# into the core's copy of the fabric reset by 600 ps, so that a request that the
# reset pulls back reaches the core first.
test-reset-spread: $(ECO_SOURCES)/sources.txt
	COPY_DELAY_PS=600 tests/reset_spread/run.sh $(ECO_SOURCES) $(BUILD)/reset_spread

.PHONY: test-load-reset test-reset-spread

ECO_START := $(TOP_BUILD)/6_final.odb
ECO_ENV = BLOCK=$(TOP) BUILD_DIR=$(ECO_BUILD) THREADS=$(TOP_THREADS) PARTITION_VIEWS=$(PARTITION_VIEWS) \
  FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) SETUP_EXTRA=$(SETUP_EXTRA)
ECO_SCRIPTS = $(ECO_FLOW)/eco_lib.tcl $(TOP_SCRIPTS) $(TOP_SDC)

# Synthesis of the patched RTL, the reference of the equivalence check
$(ECO_BUILD)/1_synth.stamp: $(BUILD)/%/1_synth.stamp: $(ECO_SOURCES)/sources.txt FORCE
	$(call update_stamp,$< $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/lib/kit.tcl $(TOP_FLOW)/setup.tcl,$(TOOL_VERSIONS))

$(ECO_BUILD)/1_synth.v: $(BUILD)/%/1_synth.v: $(ECO_BUILD)/1_synth.stamp
	$(call run_stage,1_synth,env $(ECO_ENV) RTL_DIRS=$(ECO_SOURCES)/rtl TMPDIR=/tmp $(YOSYS) -c $(FLOW_DIR)/synth.tcl)
	@grep -E "Chip area|cells$$" $(@D)/synth_stat.txt

# The change on the release 1.1 top's final database, placed, stitched and routed
$(ECO_BUILD)/6_4_park.stamp: $(BUILD)/%/6_4_park.stamp: $(ECO_START) $(ECO_BUILD)/1_synth.v FORCE
	$(call update_stamp,$< $(ECO_BUILD)/1_synth.v $(PARTITION_SLOW_LIB) $(PARTITION_FAST_LIB) $(PARTITION_LEF) \
	  $(ECO_FLOW)/park.tcl $(ECO_FLOW)/crossing.tcl $(TOP_FLOW)/tree.tcl $(ECO_SCRIPTS),$(TOOL_VERSIONS))

$(ECO_BUILD)/6_4_park.odb: $(BUILD)/%/6_4_park.odb: $(ECO_BUILD)/6_4_park.stamp
	$(call run_stage,6_4_park,env $(ECO_ENV) START_DB=$(ECO_START) ECO_SYNTH=$(ECO_BUILD)/1_synth.v ECO_STAGE=6_4_park \
	  $(OPENROAD) -exit -no_init $(ECO_FLOW)/park.tcl)
	@grep -h "^ECO:" $(@D)/logs/6_4_park.log | grep -v "scan chain after"

# Hold repair of the new and changed nets on their extracted routes
# The stage's output keeps the name that the top's final stage reads.
$(ECO_BUILD)/6_4_hold.stamp: $(BUILD)/%/6_4_hold.stamp: $(ECO_BUILD)/6_4_park.odb FORCE
	$(call update_stamp,$< $(ECO_START) $(PARTITION_SLOW_LIB) $(PARTITION_FAST_LIB) $(PARTITION_LEF) \
	  $(ECO_FLOW)/hold.tcl $(ECO_SCRIPTS),$(TOOL_VERSIONS))

eco_hold_command = env $(ECO_ENV) START_DB=$(ECO_START) HOLD_IN=6_4_park HOLD_OUT=6_4_hold $(1) $(OPENROAD) -exit \
  -no_init $(ECO_FLOW)/hold.tcl

$(ECO_BUILD)/6_4_hold.odb: $(BUILD)/%/6_4_hold.odb: $(ECO_BUILD)/6_4_hold.stamp
	$(call run_stage,6_4_extract,$(call eco_hold_command,HOLD_STEP=extract))
	$(call run_stage,6_4_hold,$(call eco_hold_command,))
	@cat $(@D)/reports/6_4_hold_extracted.timing.txt $(@D)/reports/6_4_hold.timing.txt
	@grep -h "^ECO" $(@D)/logs/6_4_hold.log

# Fill, final database, netlist and parasitics by the top's own final stage
$(ECO_BUILD)/6_final.stamp: $(BUILD)/%/6_final.stamp: $(ECO_BUILD)/6_4_hold.odb FORCE
	$(call update_stamp,$< $(PARTITION_SLOW_LIB) $(PARTITION_FAST_LIB) $(TOP_FLOW)/final.tcl $(TOP_FLOW)/tree.tcl \
	  $(TOP_SCRIPTS) $(TOP_SDC) scripts/layout_image.py,$(TOOL_VERSIONS))

$(ECO_BUILD)/6_final.odb: $(BUILD)/%/6_final.odb: $(ECO_BUILD)/6_final.stamp
	$(call run_stage,6_final,env $(ECO_ENV) $(OPENROAD) -exit -no_init $(TOP_FLOW)/final.tcl)
	@head -qn1 $(@D)/reports/6_final.clock_*.txt
	@cat $(@D)/reports/6_final.timing.txt $(@D)/reports/6_final.hold_buffers.txt $(@D)/reports/6_final.area.txt
	@head -qn1 $(@D)/reports/6_final.electrical_limits.txt
	$(call run_stage,6_final_image,$(KLAYOUT) -zz -r scripts/layout_image.py -rd def=$(@D)/6_final.def \
	  -rd lefs="$(TOP_LEF)" -rd image=$(@D)/reports/routed.png)

$(ECO_BUILD)/6_final.gds.stamp: $(BUILD)/%/6_final.gds.stamp: $(ECO_BUILD)/6_final.odb FORCE
	$(call update_stamp,$< $(@D)/6_final.def $(TOP_FLOW)/stream_top.py $(TOP_LEF) $(TOP_GDS) $(PARTITION_GDS),\
	  $(TOOL_VERSIONS) $(shell $(KLAYOUT) -v))

$(ECO_BUILD)/6_final.gds: $(BUILD)/%/6_final.gds: $(ECO_BUILD)/6_final.gds.stamp
	$(call run_stage,6_final_gds,$(KLAYOUT) -zz -r $(TOP_FLOW)/stream_top.py -rd def=$(@D)/6_final.def \
	  -rd lefs="$(TOP_LEF)" -rd layouts="$(TOP_GDS)" -rd blocks="$(PARTITION_GDS)" -rd top=$(TOP) -rd gds=$@)
	@grep "stream_top: wrote" $(@D)/logs/6_final_gds.log

# Abstract and timing views of the ECO's top, as for release 1.1
$(ECO_BUILD)/6_views.stamp: $(BUILD)/%/6_views.stamp: $(ECO_BUILD)/6_final.odb FORCE
	$(call update_stamp,$< $(wildcard $(@D)/6_final_*.spef) $(PARTITION_SLOW_LIB) $(PARTITION_TYP_LIB) \
	  $(PARTITION_FAST_LIB) $(TOP_FLOW)/views.tcl $(TOP_FLOW)/tree.tcl $(TOP_FLOW)/floorplan_rules.tcl \
	  scripts/check_abstract.tcl $(TOP_SCRIPTS) $(TOP_SDC),$(TOOL_VERSIONS))

eco_views_command = env $(ECO_ENV) CORNER=$(1) $(OPENROAD) -exit -no_init $(TOP_FLOW)/views.tcl

$(ECO_BUILD)/6_views.txt: $(BUILD)/%/6_views.txt: $(ECO_BUILD)/6_views.stamp
	$(call run_stage,6_views_slow,$(call eco_views_command,slow))
	$(call run_stage,6_views_typ,$(call eco_views_command,typ))
	$(call run_stage,6_views_fast,$(call eco_views_command,fast))
	$(call run_stage,6_views_check,env BUILD=$(BUILD) TOP_DIR=$(@D) $(OPENROAD) -exit -no_init scripts/check_abstract.tcl)
	@grep -h "^PASS check_abstract" $(@D)/logs/6_views_check.log
	@cd $(@D) && sha256sum $(TOP).lef $(TOP)_slow.lib $(TOP)_typ.lib $(TOP)_fast.lib > $(@F)

# The ECO's top to GDS, with the synthesis that its sign-off compares
gds-$(ECO): $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/6_final.gds

.PHONY: gds-$(ECO)

# Early sign-off of the ECO's constraints on the synthesis of the patched RTL
early-$(ECO): $(ECO_BUILD)/1_synth.v
	$(SIGNOFF) run -j $(TOP_THREADS) signoff/$(ECO).toml --early $< --out $(BUILD)/flow_eco/early

.PHONY: early-$(ECO)
