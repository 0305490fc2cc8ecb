# Tool commands of the own checks

ifndef CHECK_TOOLS_INCLUDED
CHECK_TOOLS_INCLUDED := 1

CHECK_THREADS ?= 4
CHECK_SEED ?= 1

# Timer and layout database
# $(call check_timer,SCRIPT) runs an OpenROAD script, with its settings in the environment.
check_timer = laypnr -threads $(CHECK_THREADS) -no_splash -exit $(1)

# Simulator
# $(call check_sim,FILE_LIST,TOP) compiles and runs at once in four states, and exits 1 on an error.
check_sim = poppy sim --threads $(CHECK_THREADS) --seed $(CHECK_SEED) -f $(1) --top $(2)

# Runs with the kit's models leave out their specify blocks, so every cell switches without delay and no timing
# check of a macro fires.
check_sim_zero_delay = $(call check_sim,$(1),$(2)) -nospecify

# $(call check_activity,SAIF,SCOPE,FROM_PS) adds a switching activity dump of one instance from a time on.
check_activity = --activity $(1) --activity-scope $(2) --activity-from $(3)

# A testbench run passes when its last line, the simulator's own "- " lines aside, is BENCH PASS and no error
# was reported.
check_bench_passed = [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^ERROR' $(1)

endif
