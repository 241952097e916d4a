# Hand-off of both levels

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_PYTHON ?= python3
HANDOFF_ENV = YOSYS="$(YOSYS)" OPENROAD="$(OPENROAD)" STA="$(STA)" KLAYOUT="$(KLAYOUT)" SIGNOFF="$(SIGNOFF)"

# Build the partition, then the top on its views, then copy and list every view
# Each level runs in a make of its own, because the top's rules choose the
# partition's views or an abstract when the Makefile is read, and only a new
# make sees the views that the partition's build has just written.
handoff:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-lane_quad
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory gds-mirror_drive
	env $(HANDOFF_ENV) $(HANDOFF_PYTHON) scripts/handoff_manifest.py --build $(BUILD) --out $(HANDOFF_DIR)

# Copy and list the views that the build holds, without running the flow
handoff-copy:
	env $(HANDOFF_ENV) $(HANDOFF_PYTHON) scripts/handoff_manifest.py --build $(BUILD) --out $(HANDOFF_DIR)

# Bad inputs: a build with one view missing and one empty
# The stand-in build links to every file of the real one but the view that the case names.
HANDOFF_TESTS = $(OWN_TESTS)/handoff

define handoff_stand_in
@rm -rf $(HANDOFF_TESTS)/$(1)
@mkdir -p $(HANDOFF_TESTS)/$(1)/lane_quad $(HANDOFF_TESTS)/$(1)/mirror_drive
@for level in lane_quad mirror_drive; do \
  ln -s $(abspath $(BUILD))/$$level/* $(HANDOFF_TESTS)/$(1)/$$level/; done
endef

test-handoff-manifest:
	$(call handoff_stand_in,missing)
	rm $(HANDOFF_TESTS)/missing/$$(cat tests/cases/handoff_missing_view.txt)
	$(call own_expect_failure,handoff_missing_view,^FAIL handoff: 1 of [0-9]+ views missing or empty,\
	  env $(HANDOFF_ENV) $(HANDOFF_PYTHON) scripts/handoff_manifest.py --build $(HANDOFF_TESTS)/missing \
	  --out $(HANDOFF_TESTS)/missing_out)
	@grep -q "^handoff: missing .*/$$(cat tests/cases/handoff_missing_view.txt))$$" $(OWN_TESTS)/handoff_missing_view.log || \
	  { echo "test handoff_missing_view: the missing view was not named"; exit 1; }
	$(call handoff_stand_in,empty)
	rm $(HANDOFF_TESTS)/empty/$$(cat tests/cases/handoff_empty_view.txt)
	touch $(HANDOFF_TESTS)/empty/$$(cat tests/cases/handoff_empty_view.txt)
	$(call own_expect_failure,handoff_empty_view,^FAIL handoff: 1 of [0-9]+ views missing or empty,\
	  env $(HANDOFF_ENV) $(HANDOFF_PYTHON) scripts/handoff_manifest.py --build $(HANDOFF_TESTS)/empty \
	  --out $(HANDOFF_TESTS)/empty_out)
	@grep -q "^handoff: empty .*/$$(cat tests/cases/handoff_empty_view.txt))$$" $(OWN_TESTS)/handoff_empty_view.log || \
	  { echo "test handoff_empty_view: the empty view was not named"; exit 1; }
	@test ! -e $(HANDOFF_TESTS)/missing_out && test ! -e $(HANDOFF_TESTS)/empty_out || \
	  { echo "test handoff: a hand-off folder was written from a bad build"; exit 1; }

.PHONY: handoff handoff-copy test-handoff-manifest
