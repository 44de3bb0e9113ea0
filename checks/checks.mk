# ============================================================================
# checks.mk   Targets of the project's own sign-off checks
# ============================================================================

CHECK_DIR    := build/checks
CELL_MODELS  := $(CHECK_DIR)/cells.v
MACRO_MODELS := $(wildcard macros/*.sv)
BENCH_FILES  := tb/alnasl_dse_tb_pkg.sv tb/axis_checker.sv tb/alnasl_dse_tb.sv +incdir+tb

# Each check reads the routed layout once it exists, and the sign-off run's
# parasitics where they are newer than the layout.
newer = $(shell test -f $(1) && test $(1) -nt $(2) && echo $(1))

ROUTED_BASE  := build/final/final
ROUTED_SPEFS := build/extract

CHECK_NETLIST  ?= $(firstword $(wildcard $(ROUTED_BASE).v) build/place/placed.v)
CHECK_DEF      ?= $(firstword $(wildcard $(ROUTED_BASE).def build/cts/cts.def) build/place/placed.def)
CLOCK_DEF      ?= $(firstword $(wildcard $(ROUTED_BASE).def) build/cts/cts.def)
CLOCK_SCHEDULE ?= build/cts/schedule.sdc
CLOCK_SPEF     ?= $(if $(wildcard $(ROUTED_BASE).def),$(firstword \
                  $(call newer,$(ROUTED_SPEFS)/SS.spef,$(ROUTED_BASE).def) $(ROUTED_BASE).spef))
POWER_DEF      ?= $(if $(wildcard $(ROUTED_BASE).v),$(ROUTED_BASE).def,build/place/placed.def)
POWER_SPEF     ?= $(if $(wildcard $(ROUTED_BASE).v),$(firstword \
                  $(call newer,$(ROUTED_SPEFS)/TT.spef,$(ROUTED_BASE).def) $(ROUTED_BASE).spef))

# A check passes on its own PASS line and a clean exit, so a tool that stops
# early fails it too.
check_run = $(1) > $(3) 2>&1; status=$$?; grep "^$(2):" $(3) || tail -n 20 $(3); \
            grep -q "^$(2): PASS" $(3) && test $$status -eq 0

.PHONY: checks check-scan check-reset-x check-utilization check-clock-tree
.PHONY: check-hold-buffers check-slvt check-idle-power idle-power-runs

checks: check-scan check-reset-x check-utilization check-clock-tree check-hold-buffers check-slvt check-idle-power

$(CELL_MODELS): checks/cell_models.py
	@mkdir -p $(CHECK_DIR)
	python3 checks/cell_models.py $@

# ----------------------------------------------------------------------------
# Scan and reset simulations
# ----------------------------------------------------------------------------

check-scan: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/scan
	python3 checks/scan_chains.py $(CHECK_NETLIST) $(CHECK_DIR)/scan/chains.svh | tail -n 1
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST) checks/scan_shift_tb.sv \
	    +incdir+$(CHECK_DIR)/scan > $(CHECK_DIR)/scan/files.f
	$(call check_run,$(call simulate,$(CHECK_DIR)/scan/files.f,scan_shift_tb),scan_shift,$(CHECK_DIR)/scan/shift.log)

check-reset-x: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/reset_x
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) checks/reset_x_tb.sv > $(CHECK_DIR)/reset_x/files.f
	$(call check_run,$(call simulate,$(CHECK_DIR)/reset_x/files.f,reset_x_tb),reset_x,$(CHECK_DIR)/reset_x/reset_x.log)

# ----------------------------------------------------------------------------
# Layout figures
# ----------------------------------------------------------------------------

check-utilization:
	@mkdir -p $(CHECK_DIR)
	$(call check_run,python3 checks/utilization.py $(CHECK_DEF),utilization,$(CHECK_DIR)/utilization.log)

check-hold-buffers:
	@mkdir -p $(CHECK_DIR)
	$(call check_run,python3 checks/hold_buffers.py $(CHECK_DEF),hold_buffers,$(CHECK_DIR)/hold_buffers.log)

check-slvt:
	@mkdir -p $(CHECK_DIR)
	$(call check_run,python3 checks/slvt_share.py $(CHECK_DEF),slvt_share,$(CHECK_DIR)/slvt_share.log)

check-clock-tree:
	@mkdir -p $(CHECK_DIR)
	$(call check_run,CLOCK_LAYOUT=$(CLOCK_DEF) CLOCK_SCHEDULE=$(CLOCK_SCHEDULE) CLOCK_SPEF=$(CLOCK_SPEF) \
	    $(ROUTER) checks/clock_tree.tcl,clock_tree,$(CHECK_DIR)/clock_tree.log)

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------

POWER_DIR := $(CHECK_DIR)/power

# Two runs of this check in one build folder would clobber each other's
# files, so each holds a lock on the folder.
check-idle-power: $(CELL_MODELS)
	@mkdir -p $(POWER_DIR)
	flock $(POWER_DIR).lock $(MAKE) --no-print-directory idle-power-runs

# The netlist, DEF and parasitics are copied first, so that a layout written
# during the long runs cannot mix with the one simulated. The idle and
# workload runs then go side by side, each recording the window that a run
# of the bench on the RTL has found.
idle-power-runs:
	rm -f $(POWER_DIR)/*.window $(POWER_DIR)/*.saif $(POWER_DIR)/layout.*
	cp $(CHECK_NETLIST) $(POWER_DIR)/layout.v
	cp $(POWER_DEF) $(POWER_DIR)/layout.def
	$(if $(POWER_SPEF),cp $(POWER_SPEF) $(POWER_DIR)/layout.spef)
	@echo "idle_power: netlist $(CHECK_NETLIST), layout $(POWER_DEF), parasitics $(or $(POWER_SPEF),estimated)"
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES) checks/power_window.sv > $(POWER_DIR)/rtl.f
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(POWER_DIR)/layout.v $(BENCH_FILES) > $(POWER_DIR)/netlist.f
	$(MAKE) --no-print-directory -j 2 $(POWER_DIR)/idle.pins.saif $(POWER_DIR)/workload.pins.saif
	$(call check_run,POWER_LAYOUT=$(POWER_DIR)/layout.def POWER_SPEF=$(if $(POWER_SPEF),$(POWER_DIR)/layout.spef) \
	    POWER_IDLE=$(POWER_DIR)/idle.pins.saif POWER_WORKLOAD=$(POWER_DIR)/workload.pins.saif \
	    $(ROUTER) checks/idle_power.tcl,idle_power,$(POWER_DIR)/idle_power.log)

.PRECIOUS: $(POWER_DIR)/%.window $(POWER_DIR)/%.nets.saif

$(POWER_DIR)/%.window:
	$(call run,$(call simulate,$(POWER_DIR)/rtl.f,alnasl_dse_tb power_window) +test=$* +period_ns=1.0,$(POWER_DIR)/$*_rtl.log)
	python3 checks/power_window.py $* $(POWER_DIR)/$*_rtl.log > $@
	@echo "idle_power: $* window from $$(cut -d' ' -f1 $@) to $$(cut -d' ' -f2 $@) ps"

$(POWER_DIR)/%.nets.saif: $(POWER_DIR)/%.window
	$(call simulate_activity,$(POWER_DIR)/netlist.f,alnasl_dse_tb,$@,alnasl_dse_tb.dut,$$(cut -d' ' -f1 $<),$$(cut -d' ' -f2 $<),\
	    +test=$* +period_ns=1.0) > $(POWER_DIR)/$*_netlist.log 2>&1 \
	    || { tail -n 20 $(POWER_DIR)/$*_netlist.log; echo "idle_power: FAIL the $* run stopped before its window ended"; exit 1; }
	! grep -E "^(ERROR|BENCH FAIL)" $(POWER_DIR)/$*_netlist.log || { echo "idle_power: FAIL the $* run fails on the netlist"; exit 1; }

$(POWER_DIR)/%.pins.saif: $(POWER_DIR)/%.nets.saif
	python3 checks/saif_pins.py $(POWER_DIR)/layout.v $< $@

# ----------------------------------------------------------------------------
# Broken copies of the RTL against the bench's checks
# ----------------------------------------------------------------------------

# Each broken copy changes one line of the RTL and must end in BENCH FAIL at
# the check that it is aimed at, and each bench run used must pass on the
# intact RTL in the same simulator (checks/bench_faults.py). Two runs of
# THREADS/4 threads go side by side where make is given -j.
BENCH_FAULTS_DIR := $(CHECK_DIR)/bench_faults
BENCH_FAULTS     := $(shell python3 checks/bench_faults.py names)
BENCH_FAULT_LOGS := $(addprefix $(BENCH_FAULTS_DIR)/,$(addsuffix /sim.log,$(BENCH_FAULTS)))
FAULT_THREADS    ?= 2

.PHONY: check-bench-faults check-bench-faults-fails

check-bench-faults: $(BENCH_FAULT_LOGS)
	$(call check_run,python3 checks/bench_faults.py judge $(BENCH_FAULTS_DIR),bench_faults,$(BENCH_FAULTS_DIR)/judge.log)

# A run's verdict is read by the judge, so a failing bench does not stop make.
$(BENCH_FAULTS_DIR)/%/sim.log: checks/bench_faults.py $(CELL_MODELS) $(RTL_FILES) $(MACRO_MODELS) tb/*.sv tb/*.svh
	python3 checks/bench_faults.py prepare $* $(BENCH_FAULTS_DIR)/$* --cell-models $(CELL_MODELS)
	$(call simulate_zero,$(BENCH_FAULTS_DIR)/$*/files.f,alnasl_dse_tb,$(FAULT_THREADS)) \
	    $$(cat $(BENCH_FAULTS_DIR)/$*/plusargs) > $@.part 2>&1 || true
	mv $@.part $@

# The judge must refuse a change without effect as not caught, and the comb
# timing module must fail a run that ends before the comb packet is timed.
# The flush run of the intact comb timing build never times it.
COMB_UNTIMED_LOG := $(BENCH_FAULTS_DIR)/comb_untimed.log

check-bench-faults-fails: $(BENCH_FAULTS_DIR)/no_effect/sim.log $(BENCH_FAULTS_DIR)/intact_comb_timing/sim.log
	python3 checks/bench_faults.py judge $(BENCH_FAULTS_DIR) --only no_effect > $(BENCH_FAULTS_DIR)/no_effect.judge; \
	    test $$? -eq 1
	grep -q "^FAIL  no_effect: not caught" $(BENCH_FAULTS_DIR)/no_effect.judge
	@echo "bench_faults refuses a broken copy that its run does not catch"
	$(call simulate_zero,$(BENCH_FAULTS_DIR)/intact_comb_timing/files.f,alnasl_dse_tb,$(FAULT_THREADS)) \
	    +test=flush +ring_period_ps=1000 > $(COMB_UNTIMED_LOG) 2>&1; test $$? -ne 0
	grep "comb timing: the run ended before the packet of the comb line was timed" $(COMB_UNTIMED_LOG)
	@echo "comb_timing refuses a run that ends before the comb packet is timed"

# ----------------------------------------------------------------------------
# Testbench cases
# ----------------------------------------------------------------------------

# The generator must write every case folder of tests/cases byte for byte.
# A case folder is one that holds setup.hex, on either side.
CASE_DIR         ?= $(CHECK_DIR)/cases
CASE_MAC_COLUMNS ?= 40

compare_cases = ( status=0; files=0; \
    cases=$$(ls -d tests/cases/*/setup.hex $(1)/*/setup.hex 2>/dev/null | xargs -r -n 1 dirname \
             | xargs -r -n 1 basename | sort -u); \
    for case in $$cases; do \
      for file in $$( (ls tests/cases/$$case; ls $(1)/$$case) 2>/dev/null | sort -u); do \
        files=$$((files + 1)); \
        if [ ! -f $(1)/$$case/$$file ]; then echo "cases: FAIL $$case/$$file not generated"; status=1; \
        elif [ ! -f tests/cases/$$case/$$file ]; then echo "cases: FAIL $$case/$$file not in tests/cases"; status=1; \
        elif ! cmp -s $(1)/$$case/$$file tests/cases/$$case/$$file; then \
          echo "cases: FAIL $$case/$$file differs"; status=1; fi; \
      done; \
    done; \
    if [ $$status -eq 0 ]; then \
      echo "cases: PASS $$files files of $$(echo $$cases | wc -w) cases match tests/cases"; fi; \
    exit $$status )

.PHONY: check-cases check-cases-fails

$(CASE_DIR)/make_cases.log: $(wildcard model/*.py)
	rm -rf $(CASE_DIR)
	@mkdir -p $(CASE_DIR)
	python3 model/make_cases.py --mac-columns $(CASE_MAC_COLUMNS) --output $(CASE_DIR) > $@.part
	mv $@.part $@

check-cases: $(CASE_DIR)/make_cases.log
	@$(call compare_cases,$(CASE_DIR))

# A copy with one byte changed and one file removed must be refused for each.
check-cases-fails: $(CASE_DIR)/make_cases.log
	rm -rf $(CASE_DIR).bad
	cp -r $(CASE_DIR) $(CASE_DIR).bad
	printf 'x' | dd of=$(CASE_DIR).bad/line_end_tail/expect.hex bs=1 seek=40 conv=notrunc status=none
	rm $(CASE_DIR).bad/flush_after_write/events.hex
	@$(call compare_cases,$(CASE_DIR).bad) > $(CASE_DIR).bad.log; test $$? -eq 1
	grep "^cases: FAIL" $(CASE_DIR).bad.log
	grep -q "^cases: FAIL line_end_tail/expect.hex differs" $(CASE_DIR).bad.log
	grep -q "^cases: FAIL flush_after_write/events.hex not generated" $(CASE_DIR).bad.log
	@echo "cases: the comparison refuses a changed byte and a missing file"

# ----------------------------------------------------------------------------
# Encoder unit test and top-level runs by MAC_COLUMNS
# ----------------------------------------------------------------------------

# The unit test replays vectors that model/encoder_vectors.py makes at each
# run. A small top sets MAC_COLUMNS, so the simulator needs no parameter
# option for it.
ENCODER_UNIT_DIR   := $(CHECK_DIR)/encoder_unit
ENCODER_UNIT_FILES := rtl/row_buffer.sv rtl/mac_column.sv rtl/adder_tree.sv rtl/requantizer.sv rtl/cleanup.sv \
                      rtl/sram_64x256.sv rtl/sram_256x64.sv macros/fakeram7_64x256.sv macros/fakeram_256x64.sv \
                      tb/unit/encoder_tb.sv
ENCODER_FAULTS     := $(shell python3 tb/unit/encoder_faults.py names)

# Vectors and top at $(1) columns in folder $(2)
encoder_unit_vectors = mkdir -p $(2) && \
    python3 model/encoder_vectors.py --mac-columns $(1) --output $(2) > $(2)/vectors.log && \
    printf 'module encoder_unit;\n  encoder_tb \#(.MAC_COLUMNS(%s)) bench ();\nendmodule\n' $(1) > $(2)/encoder_unit.sv

# File list in folder $(1) for the vectors of folder $(2) and the encoder RTL $(3)
encoder_unit_files = mkdir -p $(1) && printf '%s\n' $(ENCODER_UNIT_FILES) $(3) $(2)/encoder_unit.sv > $(1)/files.f

encoder_unit_run = $(call simulate,$(1)/files.f,encoder_unit) +vectors=$(2)

.PHONY: check-encoder-unit check-encoder-unit-fails

check-encoder-unit:
	$(call encoder_unit_vectors,40,$(ENCODER_UNIT_DIR)/40)
	$(call encoder_unit_files,$(ENCODER_UNIT_DIR)/40,$(ENCODER_UNIT_DIR)/40,rtl/encoder.sv)
	$(call check_run,$(call encoder_unit_run,$(ENCODER_UNIT_DIR)/40,$(ENCODER_UNIT_DIR)/40),encoder_unit,$(ENCODER_UNIT_DIR)/40/sim.log)
	$(call encoder_unit_vectors,32,$(ENCODER_UNIT_DIR)/32)
	$(call encoder_unit_files,$(ENCODER_UNIT_DIR)/32,$(ENCODER_UNIT_DIR)/32,rtl/encoder.sv)
	$(call check_run,$(call encoder_unit_run,$(ENCODER_UNIT_DIR)/32,$(ENCODER_UNIT_DIR)/32),encoder_unit,$(ENCODER_UNIT_DIR)/32/sim.log)

# Each broken copy of tb/unit/encoder_faults.py changes one line of the
# encoder and must end in the test's own FAIL verdict at both column counts.
check-encoder-unit-fails:
	$(call encoder_unit_vectors,40,$(ENCODER_UNIT_DIR)/broken/40)
	$(call encoder_unit_vectors,32,$(ENCODER_UNIT_DIR)/broken/32)
	@status=0; \
	for fault in $(ENCODER_FAULTS); do \
	  for columns in 40 32; do \
	    folder=$(ENCODER_UNIT_DIR)/broken/$$columns/$$fault; \
	    mkdir -p $$folder; \
	    python3 tb/unit/encoder_faults.py write $$fault $$folder/encoder.sv || exit 1; \
	    $(call encoder_unit_files,$$folder,$(ENCODER_UNIT_DIR)/broken/$$columns,$$folder/encoder.sv); \
	    $(call encoder_unit_run,$$folder,$(ENCODER_UNIT_DIR)/broken/$$columns) > $$folder/sim.log 2>&1; \
	    if grep -q "^encoder_unit: FAIL" $$folder/sim.log; then \
	      echo "encoder_unit: $$fault at $$columns columns caught, $$(sed -n 's/^encoder_unit: FAIL MAC_COLUMNS [0-9]*, //p' $$folder/sim.log)"; \
	    else \
	      echo "encoder_unit: $$fault at $$columns columns not caught"; status=1; \
	    fi; \
	  done; \
	done; \
	test $$status -eq 0 && echo "encoder_unit: every broken copy of the encoder fails the unit test"

# Unit tests of the ring node, register bank, camera front, blob merger and
# descriptor output, each on the RTL of its unit and the units it holds. The
# verdict of each log comes from checks/unit_verdict.py. Each broken copy of
# tb/unit/unit_faults.py must fail the unit test that it names.
UNIT_DIR    := $(CHECK_DIR)/units
UNIT_TESTS  := ring reg_bank front blob desc_out
UNIT_FAULTS := $(shell python3 tb/unit/unit_faults.py names)

unit_files = mkdir -p $(1) && printf '%s\n' $(2) $(MACRO_MODELS) $(wildcard tb/unit/models/*.sv) tb/unit/$(3)_tb.sv > $(1)/files.f
unit_run   = $(call simulate,$(1)/files.f,$(2)_tb) > $(1)/sim.log 2>&1; \
             python3 checks/unit_verdict.py $(2) $(1)/sim.log $$?

.PHONY: check-units check-units-fails

check-units:
	@status=0; \
	for unit in $(UNIT_TESTS); do \
	  $(call unit_files,$(UNIT_DIR)/$${unit},$(RTL_FILES),$${unit}); \
	  $(call unit_run,$(UNIT_DIR)/$${unit},$${unit}) || status=1; \
	done; \
	test $$status -eq 0 && echo "units: every unit test passes"

check-units-fails:
	@status=0; \
	for fault in $(UNIT_FAULTS); do \
	  folder=$(UNIT_DIR)/broken/$$fault; \
	  unit=$$(python3 tb/unit/unit_faults.py unit $$fault); \
	  file=$$(python3 tb/unit/unit_faults.py file $$fault); \
	  mkdir -p $$folder; \
	  python3 tb/unit/unit_faults.py write $$fault $$folder/$$file || exit 1; \
	  $(call unit_files,$$folder,$$(printf '%s\n' $(RTL_FILES) | grep -v "^rtl/$$file$$") $$folder/$$file,$${unit}); \
	  if $(call unit_run,$$folder,$${unit}) > $$folder/verdict.log; then \
	    echo "units: $$fault not caught by the $$unit unit test"; status=1; \
	  else \
	    echo "units: $$fault caught, $$(cat $$folder/verdict.log)"; \
	  fi; \
	done; \
	test $$status -eq 0 && echo "units: every broken copy fails its unit test"

# A short run of the whole block at $* columns on two of the model's cases,
# made at that column count
TOP_RUN_DIR := $(CHECK_DIR)/top
TOP_CASES   := short recipe

.PHONY: check-top-32 check-top-40

check-top-32 check-top-40: check-top-%:
	@mkdir -p $(TOP_RUN_DIR)/$*
	python3 model/make_cases.py --mac-columns $* --output $(TOP_RUN_DIR)/$*/cases $(TOP_CASES) > $(TOP_RUN_DIR)/$*/cases.log
	printf 'module top_smoke;\n  top_smoke_tb #(.MAC_COLUMNS(%s)) bench ();\nendmodule\n' $* > $(TOP_RUN_DIR)/$*/top_smoke.sv
	printf '%s\n' $(RTL_FILES) $(MACRO_MODELS) $(wildcard tb/unit/models/*.sv) tb/unit/top_smoke_tb.sv \
	    $(TOP_RUN_DIR)/$*/top_smoke.sv > $(TOP_RUN_DIR)/$*/files.f
	$(call check_run,$(call simulate,$(TOP_RUN_DIR)/$*/files.f,top_smoke) +cases=$(TOP_RUN_DIR)/$*/cases,top_smoke,$(TOP_RUN_DIR)/$*/sim.log)

# ----------------------------------------------------------------------------
# Run queue stall at the camera ports
# ----------------------------------------------------------------------------

# tb/queue_stall.sv is bound into the bench and holds the line time that the
# queue_stall case loses at camera 0 to the figure of specification 8.1. The
# same build must fail an unstalled case, line_end_tail.
QUEUE_STALL_DIR := $(CHECK_DIR)/queue_stall

queue_stall_run = $(call simulate,$(QUEUE_STALL_DIR)/files.f,alnasl_dse_tb) +test=$(1) +ring_period_ps=1000

.PHONY: check-queue-stall check-queue-stall-fails queue-stall-files

queue-stall-files: $(CELL_MODELS)
	@mkdir -p $(QUEUE_STALL_DIR)
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES) tb/queue_stall.sv > $(QUEUE_STALL_DIR)/files.f

check-queue-stall: queue-stall-files
	$(call check_run,$(call queue_stall_run,queue_stall),queue_stall,$(QUEUE_STALL_DIR)/stall.log) \
	    && grep -q "^BENCH PASS" $(QUEUE_STALL_DIR)/stall.log

check-queue-stall-fails: queue-stall-files
	$(call queue_stall_run,line_end_tail) > $(QUEUE_STALL_DIR)/unstalled.log 2>&1 || true
	grep "^ERROR .*queue stall: lines [0-9]* to [0-9]* lost" $(QUEUE_STALL_DIR)/unstalled.log
	grep -q "^BENCH FAIL" $(QUEUE_STALL_DIR)/unstalled.log
	! grep -q "^queue_stall: PASS" $(QUEUE_STALL_DIR)/unstalled.log
	@echo "queue_stall: the unstalled case line_end_tail fails the bound"
