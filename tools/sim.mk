# SIMULATION OF THE TOP-LEVEL BENCH
# Every bench run in the four-state simulator; a run passes on exit 0 with BENCH PASS as its last word.
BENCH_RUNS = basic chunks props corrupt farmatch records nearmatch workload many ecc slow reset restart
# Runs listed open in signoff/pending; any other failing run fails the target.
BENCH_OPEN =
SIM_FILES  = tb/models/*.v rtl/lzd_pkg.sv $(filter-out rtl/lzd_pkg.sv,$(sort $(wildcard rtl/*.sv))) tb/lzd_tb.sv

sim:
	@mkdir -p $(BUILD)/sim
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(POPPY) sim $(SIM_FILES) --top lzd_tb --seed 1 +test=$$run +period_ns=0.952 > $(BUILD)/sim/$$run.log 2>&1; \
	  status=$$?; result=$$(grep -E "^BENCH (PASS|FAIL)" $(BUILD)/sim/$$run.log | tail -1); \
	  echo "$$run: exit $$status, $${result:-no result}"; \
	  if [ $$status -ne 0 ] || [ "$$result" != "BENCH PASS" ]; then \
	    case " $(BENCH_OPEN) " in *" $$run "*) echo "  open, listed in signoff/pending" ;; *) failed=$$((failed + 1)) ;; esac; \
	  fi; \
	done; echo "simulator runs: $$failed failed outside the open list"; [ $$failed -eq 0 ]

# GATE-LEVEL SIMULATION
# Netlists run from X with the kit's cell models and without their timing; the reset bench
# runs the RTL the same way.
SIM_THREADS ?= 2
GATE_SIM = $(POPPY) sim -nospecify --threads $(SIM_THREADS) --seed 1

# $(1): log, $(2): bench top, $(3): sources, options and plusargs. A run passes on exit 0
# with BENCH PASS as its last result.
gate_sim = $(GATE_SIM) $(3) --top $(2) > $(1) 2>&1; status=$$?; \
  result=$$(grep -E "^BENCH (PASS|FAIL)" $(1) | tail -1); \
  echo "$(notdir $(1)): exit $$status, $${result:-no result}"; \
  [ $$status -eq 0 ] && [ "$$result" = "BENCH PASS" ]
