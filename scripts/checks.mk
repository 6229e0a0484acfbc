# the project's own checks, on the latest stage that the flow has built
CHECKS ?= $(BUILD)/checks
CHECK_THREADS := 4
CHECK_SCAN ?= expected
check_stages := final route cts scan place
check_latest = $(firstword $(foreach stage,$(check_stages),$(wildcard $(BUILD)/flow-$(1)/$(stage).$(2))) \
	$(BUILD)/flow-$(1)/place.$(2))

CHANNEL_DB ?= $(call check_latest,jvu_channel,odb)
TOP_DB ?= $(call check_latest,jvu_top,odb)
CHANNEL_NETLIST ?= $(call check_latest,jvu_channel,v)
TOP_NETLIST ?= $(call check_latest,jvu_top,v)
CHANNEL_STAGE ?= $(basename $(notdir $(CHANNEL_DB)))
TOP_STAGE ?= $(basename $(notdir $(TOP_DB)))
TOP_SLACK ?= $(BUILD)/flow-jvu_top/$(TOP_STAGE).slack.txt
CHECK_CONSTRAINTS ?= constraints
GRAY_REPORT ?= $(CHECKS)/gray_report.txt
CHANNEL_CHAINS ?= $(CHECKS)/chains-jvu_channel.txt
TOP_CHAINS ?= $(CHECKS)/chains-jvu_top.txt

# extracted parasitics of each level, %c standing for the corner; empty until the flow writes them
CHANNEL_SPEF ?= $(if $(wildcard $(BUILD)/flow-jvu_channel/final_slow.spef),$(BUILD)/flow-jvu_channel/final_%c.spef)
TOP_SPEF ?= $(if $(wildcard $(BUILD)/flow-jvu_top/final_slow.spef),$(BUILD)/flow-jvu_top/final_%c.spef)
check_clock_tree = $(if $(filter cts route final,$(1)),1,0)

# A check's whole output goes to its log. The table and the verdict are shown, and a run that ends
# without a verdict fails. A partial verdict (an estimate, or no scan chains yet) passes only when
# CHECK_STRICT is 0, which is not the setting for sign-off.
CHECK_STRICT ?= 0
check_quiet := '^(Warning|\[WARNING|\[INFO|OpenROAD|OpenSTA|Features|This program|License|Components|under certain|This is free|$$)'
define check_run
	@mkdir -p $(CHECKS)/logs
	@$(2) > $(CHECKS)/logs/$(1).log 2>&1; status=$$?; \
		grep -Ev $(check_quiet) $(CHECKS)/logs/$(1).log | grep -v '^Warning [0-9]*:'; \
		grep -q '^CHECK ' $(CHECKS)/logs/$(1).log || { echo "CHECK FAIL $(1): no verdict, see $(CHECKS)/logs/$(1).log"; exit 1; }; \
		if [ $(CHECK_STRICT) = 1 ] && grep -q '^CHECK PARTIAL' $(CHECKS)/logs/$(1).log; then exit 1; fi; \
		exit $$status
endef

openroad_check = env BLOCK=$(1) BUILD=$(BUILD)/flow-$(1) THREADS=$(CHECK_THREADS) openroad -exit -no_init \
	-threads $(CHECK_THREADS)
sta_check = sta -no_init -exit -threads $(CHECK_THREADS)

.PHONY: check-ci checks check-floorplan check-floorplan-jvu_channel check-floorplan-jvu_top check-design-targets \
	check-reset-x check-gray check-flat-timing check-clock-targets check-scan-shift check-scan-shift-jvu_channel \
	check-scan-shift-jvu_top check-faults check-fold check-drain check-netlist-bench
.NOTPARALLEL: checks check-ci check-faults check-floorplan check-flat-timing check-clock-targets check-scan-shift

# the checks that continuous integration runs on the placed levels
check-ci: check-floorplan check-design-targets check-reset-x

checks: check-floorplan check-design-targets check-reset-x check-gray check-flat-timing check-clock-targets \
	check-scan-shift check-fold check-drain check-netlist-bench

# floorplan and scan settings
check-floorplan: check-floorplan-jvu_channel check-floorplan-jvu_top

check-floorplan-jvu_channel:
	$(call check_run,floorplan-jvu_channel,env CHECK_DB=$(CHANNEL_DB) CHECK_SCAN=$(CHECK_SCAN) \
		CHECK_CHAIN_FILE=$(CHANNEL_CHAINS) $(call openroad_check,jvu_channel) scripts/check_floorplan.tcl)

check-floorplan-jvu_top:
	$(call check_run,floorplan-jvu_top,env CHECK_DB=$(TOP_DB) CHECK_SCAN=$(CHECK_SCAN) \
		CHECK_PARTITION_CHAINS=$(CHANNEL_CHAINS) CHECK_CHAIN_FILE=$(TOP_CHAINS) \
		$(call openroad_check,jvu_top) scripts/check_floorplan.tcl)

# SLVT share, partition utilization and channel width
check-design-targets:
	$(call check_run,design-targets,env TARGET_PARTITION_DB=$(CHANNEL_DB) TARGET_TOP_DB=$(TOP_DB) \
		$(call openroad_check,jvu_top) scripts/design_targets.tcl)

# four-state reset simulation of the RTL
check-reset-x:
	$(call check_run,reset-x,env RESET_X_BUILD=$(CHECKS)/reset_x scripts/reset_x_sim.sh $(RESET_X_REPLACE))

# placement estimates of the parasitics, for flat timing before extraction
channel_estimate = $(CHECKS)/jvu_channel.$(CHANNEL_STAGE).estimate.spef
top_estimate = $(CHECKS)/jvu_top.$(TOP_STAGE).estimate.spef

$(channel_estimate): $(CHANNEL_DB)
	@mkdir -p $(CHECKS)/logs
	@env ESTIMATE_DB=$(CHANNEL_DB) ESTIMATE_SPEF=$@ $(call openroad_check,jvu_channel) scripts/estimate_spef.tcl \
		> $(CHECKS)/logs/estimate-jvu_channel.log 2>&1 || { echo "no estimate of $@"; exit 1; }

$(top_estimate): $(TOP_DB)
	@mkdir -p $(CHECKS)/logs
	@env ESTIMATE_DB=$(TOP_DB) ESTIMATE_SPEF=$@ $(call openroad_check,jvu_top) scripts/estimate_spef.tcl \
		> $(CHECKS)/logs/estimate-jvu_top.log 2>&1 || { echo "no estimate of $@"; exit 1; }

# Gray pointer buses, the hand-off report
check-gray: $(if $(TOP_SPEF),,$(channel_estimate) $(top_estimate))
	$(call check_run,gray-pointers,env GRAY_TOP_NETLIST=$(TOP_NETLIST) GRAY_PARTITION_NETLIST=$(CHANNEL_NETLIST) \
		GRAY_TOP_SPEF=$(if $(TOP_SPEF),$(TOP_SPEF),$(top_estimate)) \
		GRAY_PARTITION_SPEF=$(if $(CHANNEL_SPEF),$(CHANNEL_SPEF),$(channel_estimate)) \
		GRAY_PARASITICS="$(if $(TOP_SPEF),extracted,placement estimate)" \
		GRAY_CLOCK_TREE=$(call check_clock_tree,$(TOP_STAGE)) GRAY_CONSTRAINTS=$(CHECK_CONSTRAINTS) \
		GRAY_REPORT=$(GRAY_REPORT) $(sta_check) scripts/gray_report.tcl)

# flat timing across both levels, one session for each corner and mode
flat_sessions := $(foreach corner,slow fast,$(foreach mode,func shift,check-flat-timing-$(corner)-$(mode)))
check-flat-timing: $(flat_sessions)

$(flat_sessions): check-flat-timing-%: $(if $(TOP_SPEF),,$(channel_estimate) $(top_estimate))
	$(call check_run,flat-$*,env FLAT_CORNER=$(word 1,$(subst -, ,$*)) FLAT_MODE=$(word 2,$(subst -, ,$*)) \
		FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_PARTITION_NETLIST=$(CHANNEL_NETLIST) \
		FLAT_TOP_SPEF=$(if $(TOP_SPEF),$(subst %c,$(word 1,$(subst -, ,$*)),$(TOP_SPEF)),$(top_estimate)) \
		FLAT_PARTITION_SPEF=$(if $(CHANNEL_SPEF),$(subst %c,$(word 1,$(subst -, ,$*)),$(CHANNEL_SPEF)),$(channel_estimate)) \
		FLAT_PARASITICS="$(if $(TOP_SPEF),extracted,placement estimate)" \
		FLAT_CLOCK_TREE=$(call check_clock_tree,$(TOP_STAGE)) FLAT_CONSTRAINTS=$(CHECK_CONSTRAINTS) \
		FLAT_TOP_SLACK=$(TOP_SLACK) $(sta_check) scripts/flat_timing.tcl)

# clock tree targets, after the tree is built
clock_sessions := $(foreach level,partition flat,$(foreach corner,slow fast,check-clock-targets-$(level)-$(corner)))
check-clock-targets: $(clock_sessions)

$(clock_sessions): check-clock-targets-%: $(if $(TOP_SPEF),,$(channel_estimate) $(top_estimate))
	$(call check_run,clock-targets-$*,env CLOCK_LEVEL=$(word 1,$(subst -, ,$*)) CLOCK_CORNER=$(word 2,$(subst -, ,$*)) \
		CLOCK_STAGE=$(TOP_STAGE) CLOCK_TOP_NETLIST=$(TOP_NETLIST) CLOCK_PARTITION_NETLIST=$(CHANNEL_NETLIST) \
		CLOCK_TOP_SPEF=$(if $(TOP_SPEF),$(TOP_SPEF),$(top_estimate)) \
		CLOCK_PARTITION_SPEF=$(if $(CHANNEL_SPEF),$(CHANNEL_SPEF),$(channel_estimate)) \
		$(sta_check) scripts/clock_targets.tcl)

# scan shift through every chain of both levels, as the floorplan check traced them
check-scan-shift: check-scan-shift-jvu_channel check-scan-shift-jvu_top

check-scan-shift-jvu_channel:
	$(call check_run,scan-shift-jvu_channel,env SCAN_LEVEL=jvu_channel SCAN_NETLIST=$(CHANNEL_NETLIST) \
		SCAN_CHAINS=$(CHANNEL_CHAINS) SCAN_BUILD=$(CHECKS)/scan_shift scripts/scan_shift.sh)

check-scan-shift-jvu_top:
	$(call check_run,scan-shift-jvu_top,env SCAN_LEVEL=jvu_top SCAN_NETLIST=$(TOP_NETLIST) \
		SCAN_PARTITION_NETLIST=$(CHANNEL_NETLIST) SCAN_CHAINS=$(TOP_CHAINS) SCAN_BUILD=$(CHECKS)/scan_shift \
		scripts/scan_shift.sh)

# each check on a bad input, which it must fail for the expected reason
check-faults:
	@env CHECKS=$(CHECKS) CHANNEL_DB=$(CHANNEL_DB) TOP_DB=$(TOP_DB) CHANNEL_NETLIST=$(CHANNEL_NETLIST) CHANNEL_SPEF=$(CHANNEL_SPEF) \
		CHANNEL_STAGE=$(CHANNEL_STAGE) TOP_STAGE=$(TOP_STAGE) TOP_NETLIST=$(NETLIST_BENCH_TOP) MAKE="$(MAKE) -f $(firstword $(MAKEFILE_LIST))" \
		scripts/check_faults.sh

# the fold order at two lanes, asserted inside every FP lane in a build of the bench of its own
check-fold:
	$(call check_run,fold-check,env FOLD_CHECK_OUT=$(CHECKS)/fold_check tb/fold_check.sh)

# checks bound inside the partitions, in a build of the bench of its own: no stat_drained beside stat_ch_reset at
# the pins, no transmit entry changed while the channel side may read it, and no receive entry or write pointer
# changed while the core side may read it
# It runs the sign-off bench's twelve runs and the cases skew_lead, ring_reset, core_reset_in_fill and
# rx_clear_in_fill, for which the sign-off bench, at most twelve runs, has no room.
check-drain:
	$(call check_run,drain-check,env DRAIN_CHECK_OUT=$(CHECKS)/drain_check tb/drain_check.sh)

# the skewed-clock bench case on the RTL and on the routed netlists of both levels
NETLIST_BENCH_RUN ?= skew-bench
NETLIST_BENCH_TOP ?= $(BUILD)/flow-jvu_top/final.v
NETLIST_BENCH_CHANNEL ?= $(BUILD)/flow-jvu_channel/final.v

check-netlist-bench:
	$(call check_run,netlist-bench,scripts/netlist_bench.sh --top $(NETLIST_BENCH_TOP) \
		--channel $(NETLIST_BENCH_CHANNEL) --run $(NETLIST_BENCH_RUN) --jobs 3 --build $(CHECKS)/netlist_bench)
