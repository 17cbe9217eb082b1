# OWN CHECKS
# Every check runs pinned to CHECK_CPUS with at most four threads, beside other jobs.
CHECK_CPUS ?= 0-3
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1800
CHECK_PNR_CMD = timeout $(CHECK_TIMEOUT) taskset -c $(CHECK_CPUS) laypnr -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECK_SIM_CMD = timeout $(CHECK_TIMEOUT) taskset -c $(CHECK_CPUS) poppy sim -nospecify --threads $(CHECK_THREADS) --seed 1
