# Power by class, unit and register group, from a sign-off run's power table and workload activity,
# and once on a table with a short row

POWER_SPLIT := $(BUILD)/checks/power_split
POWER_SPLIT_RUN ?= $(BUILD)/signoff/hsw_slice

.PHONY: power-split power-split-case

power-split: checks/power_split.py
	@mkdir -p $(POWER_SPLIT)
	$(PYTHON) checks/power_split.py --run $(POWER_SPLIT_RUN) | tee $(POWER_SPLIT)/$(notdir $(POWER_SPLIT_RUN)).txt
	$(MAKE) --no-print-directory power-split-case

# the same run with one row of its table cut short
power-split-case: checks/power_split.py
	rm -rf $(POWER_SPLIT)/case
	mkdir -p $(POWER_SPLIT)/case/power
	ln -s $(abspath $(POWER_SPLIT_RUN))/activity $(POWER_SPLIT)/case/activity
	awk -F'\t' 'BEGIN { OFS = "\t" } NR == 100 { NF = 5 } { print }' $(POWER_SPLIT_RUN)/power/instances.tsv \
	  > $(POWER_SPLIT)/case/power/instances.tsv
	if $(PYTHON) checks/power_split.py --run $(POWER_SPLIT)/case > $(POWER_SPLIT)/case/split.txt; then \
	  echo "the split passed a table with a short row"; exit 1; fi
	grep "^POWER SPLIT FAIL: .*instances.tsv:100: 5 fields$$" $(POWER_SPLIT)/case/split.txt
