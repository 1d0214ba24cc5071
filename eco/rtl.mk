# ECO revision of the slice's bank arbiter: make eco-rtl | eco-bench | eco-proof

ECO_BUILD := build/eco
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_DESIGN := designs/sorter_slice.json
ECO_THREADS ?= 2
ECO_PYTHON = $(or $(PYTHON),python3)
eco_field = $(shell $(ECO_PYTHON) -c 'import json; d = json.load(open("$(ECO_DESIGN)")); print($(1))')

.PHONY: eco-rtl eco-bench eco-proof

# Patched copies of rtl/ and tb/ in build/eco/, made again when a source or a patch changes
eco-rtl:
	@mkdir -p $(ECO_BUILD)
	@sum=$$(sha256sum $(sort $(wildcard rtl/* tb/*)) $(ECO_PATCHES) | sha256sum | cut -d' ' -f1); \
	if [ -d $(ECO_BUILD)/rtl ] && [ "$$(cat $(ECO_BUILD)/patched.hash 2>/dev/null)" = "$$sum" ]; then \
	  echo "$(ECO_BUILD)/rtl and $(ECO_BUILD)/tb are up to date"; \
	else \
	  rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb $(ECO_BUILD)/patched.hash && \
	  cp -r rtl tb $(ECO_BUILD)/ && \
	  for p in $(ECO_PATCHES); do \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch -r - -d $(ECO_BUILD) < $$p || exit 1; \
	  done && \
	  echo $$sum > $(ECO_BUILD)/patched.hash; \
	fi

# The bench on the patched copy, built as the sign-off bench builds it, with the project's model of the
# kit's clock gate. ECO_RUNS takes runs separated by commas, for example
# ECO_RUNS='+test=backlog,+test=random +seed=7'; by default the slice's runs and +test=backlog.
ECO_BENCH := $(ECO_BUILD)/bench
ECO_BENCH_FILES = $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(patsubst tb/%,$(ECO_BUILD)/tb/%,\
  $(call eco_field," ".join(d["files"] + d["bench"]["files"])))) tests/icg_asap7_model.v
ECO_BENCH_COMMAND = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --top-module $(call eco_field,d["bench"]["top"]) --Mdir $(ECO_BENCH)/obj -o bench -j $(ECO_THREADS) \
  $(ECO_BENCH_FILES)
ECO_RUNS ?= $(call eco_field,chr(44).join(d["bench"]["plusargs"] + ["+test=backlog"]))

eco-bench: eco-rtl
	@mkdir -p $(ECO_BENCH)
	@sum=$$( (sha256sum $(ECO_BENCH_FILES); echo '$(ECO_BENCH_COMMAND)') | sha256sum | cut -d' ' -f1 ); \
	if [ -x $(ECO_BENCH)/obj/bench ] && [ "$$(cat $(ECO_BENCH)/bench.hash 2>/dev/null)" = "$$sum" ]; then \
	  echo "$(ECO_BENCH)/obj/bench is up to date"; \
	else \
	  rm -f $(ECO_BENCH)/bench.hash; \
	  $(ECO_BENCH_COMMAND) > $(ECO_BENCH)/build.log 2>&1 || { tail -20 $(ECO_BENCH)/build.log; exit 1; }; \
	  echo $$sum > $(ECO_BENCH)/bench.hash; \
	fi
	@failed=0; \
	echo '$(ECO_RUNS)' | tr ',' '\n' > $(ECO_BENCH)/runs.txt; \
	while IFS= read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	  log=$(ECO_BENCH)/run.$$name.log; \
	  $(ECO_BENCH)/obj/bench +verilator+seed+1 $$run +period_ns=$(call eco_field,d["clocks"][0]["period_ns"]) \
	    > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  last=$$(grep -v -e '^- ' -e '^$$' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
	     ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    echo "PASS $$name"; \
	  else \
	    echo "FAIL $$name, last lines of $$log:"; tail -8 $$log; failed=$$((failed + 1)); \
	  fi; \
	  grep -e '^FIGURE' -e '^backlog:' $$log | sed 's/^/  /'; \
	done < $(ECO_BENCH)/runs.txt; \
	echo "$$failed runs failed"; \
	test $$failed -eq 0

# Proof that a write never waits twice running, and its case without the read spacing, which must fail
ECO_PROOF := $(ECO_BUILD)/proof

eco-proof: eco-rtl
	@rm -rf $(ECO_PROOF)
	@mkdir -p $(ECO_PROOF)/unspaced
	@sed 's/ & !read_last & !first_half_write_pending;/ \& !first_half_write_pending;/' \
	  $(ECO_BUILD)/rtl/drain_control.v > $(ECO_PROOF)/unspaced/drain_control.v
	@! cmp -s $(ECO_BUILD)/rtl/drain_control.v $(ECO_PROOF)/unspaced/drain_control.v || \
	  { echo "the read spacing in drain_control.v was not found"; exit 1; }
	@sby -f --prefix $(ECO_PROOF)/write_stall eco/write_stall.sby held > $(ECO_PROOF)/held.log 2>&1; \
	status=$$?; grep -e 'summary' -e 'DONE' $(ECO_PROOF)/held.log; \
	test $$status -eq 0 && grep -q 'DONE (PASS' $(ECO_PROOF)/held.log
	@sby -f --prefix $(ECO_PROOF)/write_stall eco/write_stall.sby unspaced > $(ECO_PROOF)/unspaced.log 2>&1; \
	status=$$?; grep -e 'failed assertion' -e 'DONE' $(ECO_PROOF)/unspaced.log; \
	test $$status -eq 2 && grep -q 'DONE (FAIL' $(ECO_PROOF)/unspaced.log
