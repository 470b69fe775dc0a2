# ECO COMPARE POINTS
# The release netlist against the patched one, register by register, in one
# sweep that lists every point that differs. The patched netlist's new
# registers are cut into free inputs first, so that the points that read them
# are listed too. An undecided point stops the ECO.
ECO1_COMPARE = $(ECO1_DIR)/compare
$(ECO1_DIR)/points.txt: $(ECO1_DIR)/1_synth.v $(FLOW_DIR)/1_synth.v eco/cut_new_registers.py tools/eqcheck_points.py
	rm -rf $(ECO1_COMPARE) && mkdir -p $(ECO1_COMPARE)/in
	$(PYTHON) eco/cut_new_registers.py $(FLOW_DIR)/1_synth.v $(ECO1_DIR)/1_synth.v \
	  --release-out $(ECO1_COMPARE)/in/release.v --patched-out $(ECO1_COMPARE)/in/patched.v \
	  --list $(ECO1_DIR)/new_registers.txt
	{ echo "input_paths: ['in/release.v', 'in/patched.v']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$(subst '$(space)','$(comma)$(space)',$(EQUIV_LIBS))]"; \
	  echo "registers: paired"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$(EQUIV_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  echo "search: points"; \
	  echo "max_reported_differences: 1000"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	} > $(ECO1_COMPARE)/job.yaml
	cd $$(realpath $(ECO1_COMPARE)) && { $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; tail -3 eqcheck.log; }
	$(PYTHON) tools/eqcheck_points.py $(ECO1_COMPARE)/report.json > $@.new && mv $@.new $@
