# ============================================================================
# bench_rate.mk : input rate under replays, outside CI
# ============================================================================

RATE_DIR     := build/bench_rate
RATE_BENCH   := $(RATE_DIR)/obj/bench
RATE_TB      := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
RATE_SOURCES := $(wildcard tb/models/*.sv) $(RTL) $(RATE_TB)
# Seeds of the five lowest windows in a sweep of seeds 1 to 2970
RATE_SEEDS   ?= 1088 214 550 807 2131
RATE_RUN     := prlimit --fsize=50000000 --core=0 --stack=1000000000 nice -n 10 $(RATE_BENCH)

.PHONY: bench-rate

# Built as signoff builds the bench, with the kit's cell and memory models
# from tb/models
$(RATE_BENCH): $(RATE_SOURCES) bench_rate.mk
	rm -rf $(RATE_DIR)/obj
	mkdir -p $(RATE_DIR)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(RATE_DIR)/obj --cc --main --exe \
	  --prefix Vbench --top-module mtp_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
	  --output-split-cfuncs 1000 -Itb -Irtl -I. $(RATE_SOURCES) > $(RATE_DIR)/verilate.log 2>&1
	nice -n 10 $(MAKE) -s -C $(RATE_DIR)/obj -f Vbench.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(RATE_DIR)/compile.log 2>&1

# The directed case, then the random input on each seed of RATE_SEEDS. A run
# passes when the bench prints BENCH PASS, and the target fails when any run
# fails, which the directed case does on the current RTL.
bench-rate: $(RATE_BENCH)
	failed=0; \
	for run in "replay_rate 1" $(foreach seed,$(RATE_SEEDS),"replay_rate_random $(seed)"); do \
	  set -- $$run; \
	  log=$(RATE_DIR)/$$1.seed$$2.log; \
	  $(RATE_RUN) +verilator+seed+$$2 +test=$$1 +seed=$$2 +period_ns=0.941 > $$log 2>&1 || true; \
	  if [ $$1 = replay_rate ]; then grep '^NOTE replay_rate port' $$log || true; fi; \
	  if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then verdict=PASS; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  echo "bench-rate: $$1 seed $$2 $$verdict, $$(grep -o 'minimum words .*' $$log || echo 'no minimum'), log $$log"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "bench-rate: $$failed runs failed"; exit 1; fi; \
	echo "bench-rate: every run passed"
