# Own checks beside sign-off

# Inputs are the sign-off runs' outputs of each level. Point CHECKS_FROM at
# build/checks/standin to run the checks on stand-ins made by checks-standin.
CHECKS_FROM ?= build/signoff
CHECKS_TOP ?= $(CHECKS_FROM)/$(notdir $(TOP_RUN))
CHECKS_PART ?= $(CHECKS_FROM)/$(notdir $(PART_RUN))
CHECKS_JOBS ?= 3
CHECKS_ENV = TOP_OUT=$(CHECKS_TOP) PART_OUT=$(CHECKS_PART) CHECK_JOBS=$(CHECKS_JOBS) TMPDIR=/tmp
CHECKS_FAULTS := build/checks/faults

OWN_CHECKS += check-flat-timing check-insertion-skew check-hold-buffer-area check-ir-shift

.PHONY: checks checks-faults checks-standin \
        check-flat-timing check-insertion-skew check-hold-buffer-area check-ir-shift \
        check-flat-timing-fault check-insertion-skew-fault check-hold-buffer-area-fault check-ir-shift-fault

checks: check-flat-timing check-insertion-skew check-hold-buffer-area check-ir-shift
checks-faults: check-flat-timing-fault check-insertion-skew-fault check-hold-buffer-area-fault check-ir-shift-fault

# Flat setup and hold, every mode at the slow and fast corners
check-flat-timing:
	$(CHECKS_ENV) scripts/checks/flat_timing.sh

# Insertion and skew of core_clk and of each shift phase
# The specification's clock tree budget: 5.1 ns insertion, 0.8 ns skew.
check-insertion-skew:
	$(CHECKS_ENV) INSERTION_MAX_NS=5.1 SKEW_MAX_NS=0.8 scripts/checks/insertion_skew.sh

# Hold buffers under 10% of the cell area, each level and the chip
check-hold-buffer-area:
	$(CHECKS_ENV) HOLD_AREA_MAX_PCT=10 scripts/checks/hold_buffer_area.sh

# Static IR drop under scan shift, by a second sign-off run of each level
check-ir-shift:
	PART_SHIFT_CONFIG=$(PART_CONFIG:.toml=_shift.toml) TOP_SHIFT_CONFIG=$(TOP_CONFIG:.toml=_shift.toml) scripts/checks/ir_shift.sh

# Stand-ins from the flow's databases
# Before sign-off has run, these give each check a netlist, a database and
# estimated parasitics of both levels. STANDIN_TOP_SDC builds a stock tree in
# a top database that has none.
STANDIN_PART_ODB ?= build/part_flow/6_final.odb
STANDIN_TOP_ODB ?= build/top_flow/6_final.odb
STANDIN_TOP_LIB ?= build/top_flow/views/ebc_partition_slow.lib
STANDIN_TOP_SDC ?=
checks-standin:
	STANDIN_ODB=$(STANDIN_PART_ODB) STANDIN_OUT=build/checks/standin/$(notdir $(PART_RUN)) \
	    openroad -no_init -exit -threads 4 scripts/checks/standin.tcl
	STANDIN_ODB=$(STANDIN_TOP_ODB) STANDIN_OUT=build/checks/standin/$(notdir $(TOP_RUN)) STANDIN_LIBS=$(STANDIN_TOP_LIB) \
	    $(if $(STANDIN_TOP_SDC),STANDIN_SDC=$(STANDIN_TOP_SDC)) \
	    openroad -no_init -exit -threads 4 scripts/checks/standin.tcl

# Bad inputs, one for each check
# The partition's parasitics are read at a hundred times their capacitance,
# which must break flat setup and the insertion limit. Only func at the slow
# corner is run, because that session is enough to see the failure.
$(CHECKS_FAULTS)/heavy/ebc_partition/parasitics/slow_1p08V_125C.spef: $(CHECKS_PART)/parasitics/slow_1p08V_125C.spef
	mkdir -p $(CHECKS_FAULTS)/heavy/ebc_partition/parasitics $(CHECKS_FAULTS)/heavy/ebc_partition/layout
	ln -sfn $(abspath $(CHECKS_TOP)) $(CHECKS_FAULTS)/heavy/ebc_top
	ln -sf $(abspath $(CHECKS_PART))/layout/final.v $(CHECKS_FAULTS)/heavy/ebc_partition/layout/final.v
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    sed 's/^\*C_UNIT .*/*C_UNIT 100 PF/' $(CHECKS_PART)/parasitics/$$corner.spef \
	        > $(CHECKS_FAULTS)/heavy/ebc_partition/parasitics/$$corner.spef || exit 1; \
	done

check-flat-timing-fault: $(CHECKS_FAULTS)/heavy/ebc_partition/parasitics/slow_1p08V_125C.spef
	scripts/checks/expect_fail.sh flat_timing "func slow setup WNS" \
	    env $(CHECKS_ENV) TOP_OUT=$(CHECKS_FAULTS)/heavy/ebc_top PART_OUT=$(CHECKS_FAULTS)/heavy/ebc_partition \
	    CHECK_SESSIONS=func_slow CHECK_OUT=$(CHECKS_FAULTS)/flat_timing scripts/checks/flat_timing.sh

check-insertion-skew-fault: $(CHECKS_FAULTS)/heavy/ebc_partition/parasitics/slow_1p08V_125C.spef
	scripts/checks/expect_fail.sh insertion_skew "core_clk insertion" \
	    env $(CHECKS_ENV) TOP_OUT=$(CHECKS_FAULTS)/heavy/ebc_top PART_OUT=$(CHECKS_FAULTS)/heavy/ebc_partition \
	    CHECK_SESSIONS=func_slow CHECK_OUT=$(CHECKS_FAULTS)/insertion_skew scripts/checks/insertion_skew.sh

# A copy of the partition's database in which cells of 15% of its area carry
# repair's hold buffer names
check-hold-buffer-area-fault:
	mkdir -p $(CHECKS_FAULTS)/hold/ebc_partition/layout
	ln -sfn $(abspath $(CHECKS_TOP)) $(CHECKS_FAULTS)/hold/ebc_top
	FAULT_ODB=$(CHECKS_PART)/layout/final.odb FAULT_OUT=$(CHECKS_FAULTS)/hold/ebc_partition/layout/final.odb \
	    openroad -no_init -exit -threads 1 scripts/checks/hold_buffer_area_fault.tcl
	scripts/checks/expect_fail.sh hold_buffer_area "ebc_partition [0-9.]*% of cell area" \
	    env $(CHECKS_ENV) TOP_OUT=$(CHECKS_FAULTS)/hold/ebc_top PART_OUT=$(CHECKS_FAULTS)/hold/ebc_partition \
	    CHECK_OUT=$(CHECKS_FAULTS)/hold_buffer_area scripts/checks/hold_buffer_area.sh

# The partition's shift run with 1 W more in each SRAM, 5 W in all, which
# must break its drop share
check-ir-shift-fault:
	mkdir -p $(CHECKS_FAULTS)/ir_shift
	printf '%s\n' '# Written by flow/checks.mk' 'include = "$(PART_CONFIG:.toml=_shift.toml)"' \
	    'name = "ebc_partition_shift_fault"' '' '[power]' 'macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 1000.0' \
	    > $(CHECKS_FAULTS)/ir_shift/ebc_partition_shift_fault.toml
	scripts/checks/expect_fail.sh ir_shift "ebc_partition: .*drop/" \
	    env PART_SHIFT_CONFIG=$(CHECKS_FAULTS)/ir_shift/ebc_partition_shift_fault.toml \
	    CHECK_OUT=$(CHECKS_FAULTS)/ir_shift scripts/checks/ir_shift.sh

# Stricter antenna reading of each level's GDS
# The targets build nothing, so that they can run beside other make runs of
# the same build, and the script fails on a missing GDS.
.PHONY: check-antenna-part check-antenna-top check-antenna-fault check-antenna-top-fault
ANTENNA_THREADS ?= 2
ANTENNA_FAULTS := $(CHECKS_FAULTS)/antenna
check-antenna-part:
	ANTENNA_THREADS=$(ANTENNA_THREADS) scripts/checks/antenna_strict.sh $(PART_BUILD)/6_final.gds ebc_partition build/checks/antenna/ebc_partition

check-antenna-top:
	ANTENNA_THREADS=$(ANTENNA_THREADS) scripts/checks/antenna_strict.sh $(TOP_BUILD)/6_final.gds ebc_top build/checks/antenna/ebc_top

# A copy of each level's GDS with one gate that no diffusion protects, under
# a 60 x 60 um Metal1 plate outside the layout
check-antenna-fault:
	mkdir -p $(ANTENNA_FAULTS)
	$(PYTHON_EXE) scripts/checks/antenna_plant.py $(PART_BUILD)/6_final.gds ebc_partition $(ANTENNA_FAULTS)/ebc_partition.gds
	scripts/checks/expect_fail.sh antenna_strict "markers in" \
	    env ANTENNA_THREADS=$(ANTENNA_THREADS) scripts/checks/antenna_strict.sh $(ANTENNA_FAULTS)/ebc_partition.gds ebc_partition \
	    $(ANTENNA_FAULTS)/ebc_partition

check-antenna-top-fault:
	mkdir -p $(ANTENNA_FAULTS)
	$(PYTHON_EXE) scripts/checks/antenna_plant.py $(TOP_BUILD)/6_final.gds ebc_top $(ANTENNA_FAULTS)/ebc_top.gds
	scripts/checks/expect_fail.sh antenna_strict "markers in" \
	    env ANTENNA_THREADS=$(ANTENNA_THREADS) scripts/checks/antenna_strict.sh $(ANTENNA_FAULTS)/ebc_top.gds ebc_top \
	    $(ANTENNA_FAULTS)/ebc_top

# Latch-up rules LU.c and LU.c1 of the top's GDS, in flat windows
# The kit's extra deck can't end these two rules on the whole die within a
# run, so only they run, on LATCHUP_JOBS windows side by side.
.PHONY: check-latchup-top check-latchup-top-fault
LATCHUP_JOBS ?= 4
LATCHUP_FAULTS := $(CHECKS_FAULTS)/latchup
check-latchup-top:
	$(PYTHON_EXE) scripts/checks/latchup_check.py $(TOP_BUILD)/6_final.gds ebc_top build/checks/latchup/ebc_top \
	    --jobs $(LATCHUP_JOBS)

# A copy of the top's GDS with a PMOS and an NMOS whose abutted ties run
# 9 um past their contact, and a PMOS whose tie of 4 um keeps within LU.c,
# outside the layout
check-latchup-top-fault:
	mkdir -p $(LATCHUP_FAULTS)
	$(PYTHON_EXE) scripts/checks/latchup_plant.py $(TOP_BUILD)/6_final.gds ebc_top $(LATCHUP_FAULTS)/ebc_top.gds
	scripts/checks/expect_fail.sh latchup "LU.c [1-9][0-9]*, LU.c1 [1-9]" \
	    $(PYTHON_EXE) scripts/checks/latchup_check.py $(LATCHUP_FAULTS)/ebc_top.gds ebc_top $(LATCHUP_FAULTS)/ebc_top \
	    --jobs $(LATCHUP_JOBS)
