# SPECIFICATION TARGETS
# The targets run on the final databases, and TARGET_STAGE=5_place runs them
# on the placed ones. Each level's IR share is the sign-off's own ir check.
TARGET_LEVELS := frr_top $(LEVELS)
TARGET_NAMES := partition_utilization channel_width outline_aspect pin_order slvt_share
include flow/final_stages.mk
TARGET_STAGE ?=
TARGET_OUT ?= $(BUILD)/targets
TARGET_ENV = $(foreach level,$(TARGET_LEVELS),FRR_DB_$(level)=$(BUILD)/$(level)/$(or $(TARGET_STAGE),$(FINAL_STAGE_$(level))).odb) \
  $(foreach level,$(LEVELS),FRR_START_DB_$(level)=$(BUILD)/$(level)/4_scan.odb)

.PHONY: targets targets-bad

targets:
	@mkdir -p $(TARGET_OUT)
	$(TARGET_ENV) openroad -no_init -exit flow/scripts/check_targets.tcl > $(TARGET_OUT)/check_targets.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|CHECK|Error)' $(TARGET_OUT)/check_targets.log; \
	  grep -q '^CHECK targets: .* 0 failed' $(TARGET_OUT)/check_targets.log && [ $$status -eq 0 ]

# The bad case spoils every level in memory, and its target succeeds only
# when every target fails.
targets-bad:
	@mkdir -p $(TARGET_OUT)
	! $(TARGET_ENV) FRR_CHECK_CASE=tests/cases/targets_bad.tcl \
	  openroad -no_init -exit flow/scripts/check_targets.tcl > $(TARGET_OUT)/check_targets_bad.log 2>&1
	@grep -E '^(PASS|FAIL|CHECK|Error)' $(TARGET_OUT)/check_targets_bad.log
	@grep -q '^CHECK ' $(TARGET_OUT)/check_targets_bad.log || { echo 'check_targets did not finish'; exit 1; }
	@for target in $(TARGET_NAMES); do \
	  grep -q "^FAIL $$target:" $(TARGET_OUT)/check_targets_bad.log || { echo "check_targets missed the $$target fault"; exit 1; }; \
	done
