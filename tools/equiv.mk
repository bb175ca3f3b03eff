# Equivalence of a netlist with the RTL, proved by eqcheck against a reference written by gatesyn.
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build
# folder with its inputs one folder below.

EQUIV_NETLIST ?= $(SYNTH_DIR)/rxc_synth.v
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_LIBS = $(shell sed -n 's/^    lappend libs //p; s/^lappend libs //p' tools/synth.tcl)
LIB_DIR := /opt/orfs/flow/platforms/asap7/lib/NLDM

equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	TMPDIR=/tmp gatesyn ref --top rxc_top \
		$(foreach lib,$(EQUIV_LIB_FILES) $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram7_64x256.lib,--lib $(lib)) --findings $(EQUIV_DIR)/in/findings.txt \
		--remove-port scan_out -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	python3 scripts/strip_port.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v rxc_top scan_out
	if [ -d $(SYNTH_DIR)/stages ]; then cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages; fi
	python3 scripts/equiv_job.py $(EQUIV_DIR) $(EQUIV_LIB_FILES) $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram7_64x256.lib > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status

EQUIV_LIB_FILES = $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# Unit by unit: each unit of a synthesis that keeps the units apart against its RTL, the top with its
# units as boxes, and then EQUIV_NETLIST (the flow's flat netlist) against that synthesis register by
# register. gatesyn writes the kept synthesis and the references, eqcheck proves each job.
UNITS_DIR = $(realpath $(BUILD))/equiv_units
EQUIV_UNITS = rxc_capture rxc_flit_crc rxc_flit_check rxc_acknak rxc_tlp_parser rxc_ecrc rxc_credit \
	rxc_data_buffer rxc_header_queue rxc_classifier rxc_header_log rxc_registers rxc_ring_node
# Jobs run side by side, the header log first because its proof takes longest.
EQUIV_JOBS ?= 4
ALL_EQUIV_LIBS = $(EQUIV_LIB_FILES) $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram7_64x256.lib

equiv-units: $(EQUIV_NETLIST)
	rm -rf $(UNITS_DIR) && mkdir -p $(UNITS_DIR)/synth
	UNIT_COUNTS=1 TMPDIR=/tmp gatesyn tools/synth.tcl $(UNITS_DIR)/synth $(THREADS) $(RTL_FILES) > $(UNITS_DIR)/synth/synth.log 2>&1
	for unit in $(EQUIV_UNITS); do \
	  mkdir -p $(UNITS_DIR)/$$unit/in; \
	  TMPDIR=/tmp gatesyn ref --top $$unit $(foreach lib,$(ALL_EQUIV_LIBS),--lib $(lib)) \
	    -o $(UNITS_DIR)/$$unit/in/ref.v $(RTL_FILES) > $(UNITS_DIR)/$$unit/ref.log 2>&1 || exit 1; \
	  cp $(UNITS_DIR)/synth/rxc_synth_hier.v $(UNITS_DIR)/$$unit/in/net.v; \
	done
	mkdir -p $(UNITS_DIR)/rxc_top/in $(UNITS_DIR)/flat/in
	TMPDIR=/tmp gatesyn ref --top rxc_top $(foreach unit,$(EQUIV_UNITS),--blackbox $(unit)) \
	  $(foreach lib,$(ALL_EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(UNITS_DIR)/rxc_top/in/ref.v $(RTL_FILES) > $(UNITS_DIR)/rxc_top/ref.log 2>&1
	python3 scripts/strip_port.py $(UNITS_DIR)/synth/rxc_synth_hier.v $(UNITS_DIR)/synth/hier_noscan.v rxc_top scan_out
	cp $(UNITS_DIR)/synth/hier_noscan.v $(UNITS_DIR)/flat/in/gold.v
	python3 scripts/strip_port.py $(EQUIV_NETLIST) $(UNITS_DIR)/flat/in/net.v rxc_top scan_out
	python3 scripts/equiv_units.py $(UNITS_DIR) $(UNITS_DIR)/synth/hier_noscan.v $(ALL_EQUIV_LIBS)
	rm -f $(foreach job,$(EQUIV_UNITS) rxc_top flat,$(UNITS_DIR)/$(job)/status)
	printf '%s\n' rxc_header_log $(filter-out rxc_header_log,$(EQUIV_UNITS)) rxc_top flat | \
	  xargs -P $(EQUIV_JOBS) -I{} sh -c 'cd $(UNITS_DIR)/{} && eqcheck --config job.yaml > eqcheck.log 2>&1; echo $$? > status'
	@failed=0; for job in $(EQUIV_UNITS) rxc_top flat; do \
	  status=$$(cat $(UNITS_DIR)/$$job/status 2>/dev/null || echo missing); \
	  echo "$$job: exit $$status, $$(grep -o 'Verdict: [A-Z-]*' $(UNITS_DIR)/$$job/eqcheck.log | tail -1)"; \
	  if [ "$$status" = missing ]; then echo "$$job: no exit status, the job did not run"; failed=1; \
	  elif grep -q "^equiv_unit_$$job " signoff/pending 2>/dev/null; then \
	    if [ "$$status" = 0 ]; then echo "$$job: proved, so its open row in signoff/pending must go"; failed=1; \
	    else echo "$$job: OPEN, listed in signoff/pending"; fi; \
	  elif [ "$$status" != 0 ]; then failed=1; fi; \
	done; [ $$failed -eq 0 ]
