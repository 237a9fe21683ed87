# Equivalence and four-state commands of the project's checks

# $(EQUIV_CHECK) WORK NETLIST STAGES RTL...: exit 0 only when equivalent
EQUIV_CHECK := tools/equiv.sh
export EQUIV_THREADS := 4
export EQUIV_BUDGET_S := 1800

# $(SIM_BENCH): a testbench run, one seed, four threads; the caller adds -f FILE_LIST, --top TOP
# and the plusargs
SIM_BENCH = $(SIM) --timescale 1ns/1ps --threads 4 --build-threads 4 --seed 1

# $(call xcheck_run,FILE_LIST): the four-state reset check, one seed, four threads
xcheck_run = $(SIM) --timescale 1ns/1ps --threads 4 --build-threads 4 -f $(1) --top lsv_xcheck_tb --seed 1

# $(call scan_run,FILE_LIST): the scan shift bench on a netlist, one seed, four threads
scan_run = $(SIM) --timescale 1ns/1ps --threads 4 --build-threads 4 -f $(1) --top scan_flush_tb --seed 1

# $(call capture_run,FILE_LIST): the scan capture bench on a netlist beside its reference, one seed,
# four threads
capture_run = $(SIM) --timescale 1ns/1ps --threads 4 --build-threads 4 -f $(1) --top capture_tb --seed 1

# $(call bench_run,FILE_LIST): the port-level testbench, one seed, four threads; the run's
# plusargs are in the file list
bench_run = $(SIM) --timescale 1ns/1ps --threads 4 --build-threads 4 -f $(1) --top lsv_tb --seed 1
