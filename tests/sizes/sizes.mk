# ALL-HIT THROUGHPUT AT THE ENDS OF THE SIZE RANGE
# The bench's hit run built at 4 and 20 contexts (the sign-off bench builds
# the design's 13). The run fails on a hit_interval over 2.00 or none, and on
# any other failure but one: its section of thirteen walks held back by a
# sweep needs 13 contexts, so that span check is shown and not counted.
SIZES_SRC ?= $(RELEASE_SRC)
SIZES_DIR ?= build/sizes
HIT_SIZES = 4 20
SIZES_MODELS = $(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v)
SIZES_TIMEOUT ?= 900

.PHONY: hit-sizes
hit-sizes: $(if $(filter $(RELEASE_SRC),$(SIZES_SRC)),release-src)
	@status=0; for size in $(HIT_SIZES); do \
	  dir=$(SIZES_DIR)/contexts$$size; rm -rf $$dir && mkdir -p $$dir; \
	  { echo -DFUNCTIONAL; echo -DUNIT_DELAY=; echo -DPTW_NUM_CONTEXTS=$$size; echo --timescale 1ns/1ps; \
	    echo -I$(SIZES_SRC)/tb; echo -I$(SIZES_SRC)/rtl; \
	    echo $(SIZES_SRC)/rtl/ptw_pkg.sv; echo $(SIZES_SRC)/tb/ptw_fault_pkg.sv; echo $(SIZES_SRC)/tb/ptw_tb_pkg.sv; \
	    printf "%s\n" $(SIZES_MODELS); ls $(SIZES_SRC)/rtl/*.sv | grep -v ptw_pkg.sv; ls $(SIZES_SRC)/tb/models/*.sv; \
	    echo $(SIZES_SRC)/tb/ptw_l2_model.sv; echo $(SIZES_SRC)/tb/ptw_tb.sv; } > $$dir/files.f; \
	  timeout $(SIZES_TIMEOUT) $(RTL_SIM_RUN) $(GATE_SIM_FILES) $$dir/files.f $(GATE_SIM_TOP) ptw_tb \
	    +test=hit +period_ns=0.851 > $$dir/hit.log 2>&1; \
	  awk -v size=$$size -v logfile=$$dir/hit.log ' \
	    /^FIGURE hit_interval/ { interval = $$3 } \
	    /^BENCH FAIL [0-9.]+ ns/ { print; if ($$0 !~ /answers took/) bad = 1 } \
	    END { printf "HIT SIZES NUM_CONTEXTS %d: hit_interval %s (%s)\n", size, interval == "" ? "missing" : interval, logfile; \
	      exit interval == "" || interval + 0 > 2.00 || bad }' $$dir/hit.log || status=1; \
	done; echo "HIT SIZES $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; exit $$status
