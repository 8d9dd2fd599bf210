# A functional ECO on a routed database. ECO_PATCHES change rtl/ (and tb/, model/, tests/cases/ or
# constraints/ where a change needs it) and are applied in order to a copy in build/eco/src. ECO_START is the
# routed and repaired database before fill. ECO_CONFIG is the changed block's sign-off configuration, whose
# design names the copy's files.
ECO_PATCHES ?= eco/start_irq.patch eco/status_scan.patch
ECO_CONFIG ?= signoff/sce_eco.toml
ECO = build/eco
ECO_SRC = $(ECO)/src
ECO_STAMPS = $(ECO)/stamps
ECO_SIGNOFF = signoff run $(ECO_CONFIG) -j $(NUM_CORES)
ECO_SOURCES = $(sort $(wildcard rtl/*.v tb/* model/*.py tests/cases/* ref/*/*.v ref/*/*.py constraints/*.sdc))

# the changed block's constraints, as patched
ECO_SDC_FUNC = $(ECO_SRC)/constraints/sce_func.sdc
ECO_SDC_SHIFT = $(ECO_SRC)/constraints/sce_shift.sdc

.PHONY: eco-src eco-ci eco-inputs

eco-inputs:
	@test -n "$(ECO_PATCHES)" || { echo "eco: ECO_PATCHES must name the changes' patches"; exit 1; }
	@for patch in $(ECO_PATCHES); do test -f $$patch || { echo "eco: no patch $$patch"; exit 1; }; done
	@test -n "$(ECO_CONFIG)" -a -f "$(ECO_CONFIG)" || { echo "eco: ECO_CONFIG must name the change's sign-off configuration"; exit 1; }

eco-src: $(ECO_SRC)/applied

$(ECO_STAMPS)/src: eco-inputs FORCE
	@mkdir -p $(ECO_STAMPS)
	@{ sha256sum $(ECO_SOURCES) $(ECO_PATCHES); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco src: inputs changed"; fi

$(ECO_SRC)/applied: $(ECO_STAMPS)/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model ref constraints $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch; done
	touch $@

# the change's function sign-off and model tests on the patched copy
eco-ci: eco-src
	$(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_eco
	python3 -m pytest -q -p no:cacheprovider $(ECO_SRC)/model

# The ECO's own build: the patched RTL's synthesis and, from 12 on, the change on the routed and repaired
# database before fill, which is never synthesized or placed again.
ECO_BUILD = $(ECO)/flow
ECO_RESULTS = $(ECO_BUILD)/results
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_LOGS = $(ECO_BUILD)/logs
ECO_START ?= $(RESULTS)/11_eco.odb
ECO_CHAINS = $(REPORTS)/scan_chains.txt
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
# the units that the change touches, release 1.1's by default
ECO_UNITS ?= u_seq/ u_loader/ u_regs/
ECO_LIBERTY = $$(sed -n 's/^set ::env(LIB_FILES) {\(.*\)}/\1/p' $(BUILD)/platform.tcl)
ECO_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
ECO_PYTHON = python3

.PHONY: eco-synth eco-base eco-edits eco-apply eco-route eco-timing

# $(1): step name, $(2): settings, $(3): script
define eco_openroad
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS) $(ECO_RESULTS)
	env $(COMMON_SETTINGS) RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) PLATFORM_SETTINGS=$(BUILD)/platform.tcl \
	  SDC_FUNC=$(SDC_FUNC) $(2) \
	  /usr/bin/time -f '$(1): %e s, %M kB' -o $(ECO_LOGS)/$(1).time \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(3) > $(ECO_LOGS)/$(1).log 2>&1 \
	  || { tail -n 30 $(ECO_LOGS)/$(1).log; exit 1; }
	@cat $(ECO_LOGS)/$(1).time
endef

# the patched RTL synthesized as the base was, in a build folder of its own, for sign-off's equiv
ECO_SYNTH = $(ECO)/synth
ECO_NETLIST = $(ECO_SYNTH)/results/1_synth.v

eco-synth: $(ECO_NETLIST)

# the make inside builds the same file as its own synthesis target, so the rule stands only outside it
ifneq ($(BUILD),$(ECO_SYNTH))
$(ECO_NETLIST): $(ECO_SRC)/applied FORCE
	$(MAKE) --no-print-directory BUILD=$(ECO_SYNTH) RTL='$(ECO_RTL)' synth
endif

# The stamp macro makes the base build's stamp folder only, so the ECO's stamps make their own first: from an
# empty build folder, the start stamp is the first that make reaches.
$(ECO_STAMPS):
	mkdir -p $@

$(addprefix $(ECO_STAMPS)/,base start edits apply route timing): | $(ECO_STAMPS)

# 12 The base is release 2.0's layout: its routed and repaired database, where the change starts, and its
# final database, against which sign-off's [frozen] table compares, must equal the committed digest of
# cells, places, pins, supply wiring and routed wires (eco/base_digest.txt, written by eco/digest.py).
ECO_BASE_DIGEST = eco/base_digest.txt

eco-base: $(ECO_REPORTS)/12_base.txt

$(ECO_STAMPS)/base: $(ECO_START) $(RESULTS)/final.odb FORCE
	$(call stamp,$(ECO_START) $(RESULTS)/final.def $(ECO_BASE_DIGEST) eco/digest.py eco/apply_edits.tcl,$(OPENROAD_VERSION))

$(ECO_REPORTS)/12_base.txt: $(ECO_STAMPS)/base
	$(call eco_openroad,12_base_def,ECO_STEP=def ECO_INPUT=$(ECO_START) ECO_DEF=$(ECO_RESULTS)/base.def,eco/apply_edits.tcl)
	$(ECO_PYTHON) eco/digest.py --check $(ECO_BASE_DIGEST) 11_eco.odb=$(ECO_RESULTS)/base.def final.odb=$(RESULTS)/final.def > $@.new \
	  || { cat $@.new; exit 1; }
	rm $(ECO_RESULTS)/base.def
	mv $@.new $@
	tail -n 1 $@

# the start netlist and every cell's place
$(ECO_STAMPS)/start: $(ECO_START) FORCE
	$(call stamp,$< eco/apply.tcl,$(OPENROAD_VERSION))

$(ECO_RESULTS)/start.v: $(ECO_STAMPS)/start $(ECO_REPORTS)/12_base.txt
	$(call eco_openroad,12_start,ECO_STEP=netlist ECO_START=$(ECO_START) ECO_NETLIST=$@ ECO_LOCATIONS=$(ECO_RESULTS)/start_locations.json,eco/apply.tcl)

# The change's logic synthesized on the spare cells' types and put on free spares, as connections only. The
# edits are committed (ECO_EDITS_FILE), and the build writes them again and fails when they differ.
ECO_CHANGE = eco/start_irq.v
ECO_BINDINGS = eco/start_irq.tsv
ECO_EDITS_FILE = eco/start_irq_edits.tcl
ECO_SPARES = $(RESULTS)/5_spares.tsv

eco-edits: $(ECO_RESULTS)/12_edits.tcl

$(ECO_STAMPS)/edits: $(ECO_RESULTS)/start.v FORCE
	$(call stamp,$< $(ECO_RESULTS)/start_locations.json $(ECO_SPARES) $(ECO_CHANGE) $(ECO_BINDINGS) eco/spare_map.py eco/patch.py,$(YOSYS_VERSION))

$(ECO_RESULTS)/12_edits.tcl: $(ECO_STAMPS)/edits
	@mkdir -p $(ECO_REPORTS)/12_map
	$(ECO_PYTHON) eco/spare_map.py --netlist $(ECO_RESULTS)/start.v --locations $(ECO_RESULTS)/start_locations.json \
	  --spares $(ECO_SPARES) --change $(ECO_CHANGE) --bindings $(ECO_BINDINGS) --liberty $(ECO_LIBERTY) --lef $(ECO_LEF) \
	  --work $(ECO_REPORTS)/12_map --edits $@.new --report $(ECO_REPORTS)/12_map.txt --used $(ECO_RESULTS)/12_used_spares.txt \
	  --table $(ECO_REPORTS)/spares.rst 2>&1 | tee $(ECO_LOGS)/12_map.log
	cmp $@.new $(ECO_EDITS_FILE) || { echo "$(ECO_EDITS_FILE) differs from the edits that eco/spare_map.py writes"; exit 1; }
	mv $@.new $@

eco-apply: $(ECO_RESULTS)/12_changed.odb

$(ECO_STAMPS)/apply: $(ECO_RESULTS)/12_edits.tcl $(ECO_START) FORCE
	$(call stamp,$(filter-out FORCE,$^) eco/apply_edits.tcl flow/setup.tcl,$(OPENROAD_VERSION))

$(ECO_RESULTS)/12_changed.odb: $(ECO_STAMPS)/apply
	$(call eco_openroad,12_apply,ECO_STEP=apply ECO_INPUT=$(ECO_START) ECO_EDITS=$(ECO_RESULTS)/12_edits.tcl \
	  ECO_NETS=$(ECO_RESULTS)/12_changed_nets.txt ECO_OUTPUT=$@,eco/apply_edits.tcl)
	grep "^connections made\|^new nets\|^nets touched" $(ECO_LOGS)/12_apply.log

# The touched nets routed with every other wire held. The route reads only the cells and wiring within
# ECO_ROUTE_MARGIN um of the routed nets' pins, on the layers up to ECO_ROUTE_TOP_LAYER, and a held net that it
# must open after all stands in its report with the reason.
ECO_ROUTE_ITERATIONS = 20
ECO_ROUTE_PASSES = 6
ECO_ROUTE_MARGIN = 10
ECO_ROUTE_TOP_LAYER = M4
ECO_ROUTE_RESUME ?=

eco-route: $(ECO_RESULTS)/12_routed.odb

$(ECO_STAMPS)/route: $(ECO_RESULTS)/12_changed.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(ECO_RESULTS)/12_changed_nets.txt $(BUILD)/backend_platform.tcl $(BACKEND_TCL) eco/route.tcl eco/route_wires.tcl,$(BACKEND_SETTINGS) $(ECO_ROUTE_ITERATIONS) $(ECO_ROUTE_PASSES) $(ECO_ROUTE_MARGIN) $(ECO_ROUTE_TOP_LAYER) $(NUM_CORES) $(OPENROAD_VERSION))

$(ECO_RESULTS)/12_routed.odb: $(ECO_STAMPS)/route
	$(call eco_openroad,12_route,$(BACKEND_SETTINGS) ECO_INPUT=$(ECO_RESULTS)/12_changed.odb ECO_NETS=$(ECO_RESULTS)/12_changed_nets.txt \
	  ECO_OUTPUT=$@ ECO_REPORT=$(ECO_REPORTS)/12_route.txt ECO_THREADS=$(NUM_CORES) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	  ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) ECO_ROUTE_MARGIN=$(ECO_ROUTE_MARGIN) ECO_ROUTE_TOP_LAYER=$(ECO_ROUTE_TOP_LAYER) \
	  ECO_ROUTE_RESUME=$(ECO_ROUTE_RESUME),eco/route.tcl)

# The changed block timed from its own extraction in both modes at every corner, in place of the base's
# repair stage: a miss fails, since a metal-only change may not swap, size or add a cell. The passed database
# stands as results/11_eco.odb, where the base's final stage starts, and make is told never to rebuild it.
eco-timing: $(ECO_REPORTS)/12_timing.txt

$(ECO_STAMPS)/timing: $(ECO_RESULTS)/12_routed.odb FORCE
	$(call stamp,$< $(BUILD)/backend_platform.tcl $(SDC_FUNC) $(SDC_SHIFT) $(BACKEND_TCL) flow/eco.tcl eco/timing.tcl,$(ECO_SETTINGS) $(OPENROAD_VERSION))

$(ECO_REPORTS)/12_timing.txt: $(ECO_STAMPS)/timing
	$(call eco_openroad,12_extract,$(ECO_SETTINGS) ECO_STEP=extract ECO_DATABASE=12_routed,flow/eco.tcl)
	$(call eco_openroad,12_timing_func,$(ECO_SETTINGS) ECO_STEP=timing ECO_DATABASE=12_routed MODE=func,flow/eco.tcl)
	$(call eco_openroad,12_timing_shift,$(ECO_SETTINGS) ECO_STEP=timing ECO_DATABASE=12_routed MODE=shift,flow/eco.tcl)
	$(call eco_openroad,12_timing,ECO_BASE_REPORTS=$(REPORTS) ECO_DATABASE=12_routed ECO_RELEASE=2.1 ECO_TIMING=$@.new,eco/timing.tcl)
	mv $@.new $@
	cat $@

# 13 Release 2.2's change, made on release 2.1's routed database as release 2.1's was made on release 2.0's:
# the start must equal its committed digest, the change's logic goes onto the spares that release 2.1 left,
# only the touched nets are routed again, and both modes are timed with the patched constraints.
ECO2_START = $(ECO_RESULTS)/12_routed.odb
ECO2_DIGEST = eco/release_2_1_digest.txt
ECO2_CHANGE = eco/status_scan.v
ECO2_BINDINGS = eco/status_scan.tsv
ECO2_EDITS_FILE = eco/status_scan_edits.tcl
ECO_USED = $(ECO_RESULTS)/used_spares.txt

.PHONY: eco2-base eco2-edits eco2-apply eco2-route eco2-timing eco-unclocked

$(addprefix $(ECO_STAMPS)/,13_base 13_start 13_edits 13_apply 13_route 13_timing): | $(ECO_STAMPS)

eco2-base: $(ECO_REPORTS)/13_base.txt

$(ECO_STAMPS)/13_base: $(ECO2_START) FORCE
	$(call stamp,$(ECO2_START) $(ECO2_DIGEST) eco/digest.py eco/apply_edits.tcl,$(OPENROAD_VERSION))

$(ECO_REPORTS)/13_base.txt: $(ECO_STAMPS)/13_base
	$(call eco_openroad,13_base_def,ECO_STEP=def ECO_INPUT=$(ECO2_START) ECO_DEF=$(ECO_RESULTS)/13_base.def,eco/apply_edits.tcl)
	$(ECO_PYTHON) eco/digest.py --check $(ECO2_DIGEST) 12_routed.odb=$(ECO_RESULTS)/13_base.def > $@.new || { cat $@.new; exit 1; }
	rm $(ECO_RESULTS)/13_base.def
	mv $@.new $@
	tail -n 1 $@

$(ECO_STAMPS)/13_start: $(ECO2_START) FORCE
	$(call stamp,$< eco/apply.tcl,$(OPENROAD_VERSION))

$(ECO_RESULTS)/13_start.v: $(ECO_STAMPS)/13_start $(ECO_REPORTS)/13_base.txt
	$(call eco_openroad,13_start,ECO_STEP=netlist ECO_START=$(ECO2_START) ECO_NETLIST=$@ ECO_LOCATIONS=$(ECO_RESULTS)/13_start_locations.json,eco/apply.tcl)

eco2-edits: $(ECO_RESULTS)/13_edits.tcl

$(ECO_STAMPS)/13_edits: $(ECO_RESULTS)/13_start.v FORCE
	$(call stamp,$< $(ECO_RESULTS)/13_start_locations.json $(ECO_SPARES) $(ECO2_CHANGE) $(ECO2_BINDINGS) eco/spare_map.py eco/patch.py,$(YOSYS_VERSION))

$(ECO_RESULTS)/13_edits.tcl: $(ECO_STAMPS)/13_edits
	@mkdir -p $(ECO_REPORTS)/13_map
	$(ECO_PYTHON) eco/spare_map.py --netlist $(ECO_RESULTS)/13_start.v --locations $(ECO_RESULTS)/13_start_locations.json \
	  --spares $(ECO_SPARES) --change $(ECO2_CHANGE) --bindings $(ECO2_BINDINGS) --liberty $(ECO_LIBERTY) --lef $(ECO_LEF) \
	  --work $(ECO_REPORTS)/13_map --edits $@.new --report $(ECO_REPORTS)/13_map.txt --used $(ECO_RESULTS)/13_used_spares.txt \
	  --table $(ECO_REPORTS)/spares.rst --release 2.2 2>&1 | tee $(ECO_LOGS)/13_map.log
	cmp $@.new $(ECO2_EDITS_FILE) || { echo "$(ECO2_EDITS_FILE) differs from the edits that eco/spare_map.py writes"; exit 1; }
	mv $@.new $@

eco2-apply: $(ECO_RESULTS)/13_changed.odb

$(ECO_STAMPS)/13_apply: $(ECO_RESULTS)/13_edits.tcl $(ECO2_START) FORCE
	$(call stamp,$(filter-out FORCE,$^) eco/apply_edits.tcl flow/setup.tcl,$(OPENROAD_VERSION))

$(ECO_RESULTS)/13_changed.odb: $(ECO_STAMPS)/13_apply
	$(call eco_openroad,13_apply,ECO_STEP=apply ECO_INPUT=$(ECO2_START) ECO_EDITS=$(ECO_RESULTS)/13_edits.tcl \
	  ECO_NETS=$(ECO_RESULTS)/13_changed_nets.txt ECO_OUTPUT=$@,eco/apply_edits.tcl)
	grep "^connections made\|^new nets\|^nets touched" $(ECO_LOGS)/13_apply.log

eco2-route: $(ECO_RESULTS)/13_routed.odb

# The scan_en port net is among the routed nets, and its pin is on M5, so the pass that routes it reaches M5.
ECO2_ROUTE_PORT_LAYER = M5

# Held nets that the route opens from its first pass, each with its reason (ECO2_OPENED), are routed with
# the touched nets.
ECO2_OPENED = eco/status_scan_opened.txt

$(ECO_STAMPS)/13_route: $(ECO_RESULTS)/13_changed.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(ECO_RESULTS)/13_changed_nets.txt $(ECO2_OPENED) $(BUILD)/backend_platform.tcl $(BACKEND_TCL) eco/route.tcl eco/route_wires.tcl,$(BACKEND_SETTINGS) $(ECO_ROUTE_ITERATIONS) $(ECO_ROUTE_PASSES) $(ECO_ROUTE_MARGIN) $(ECO_ROUTE_TOP_LAYER) $(ECO2_ROUTE_PORT_LAYER) $(NUM_CORES) $(OPENROAD_VERSION))

$(ECO_RESULTS)/13_routed.odb: $(ECO_STAMPS)/13_route
	{ cat $(ECO_RESULTS)/13_changed_nets.txt; cut -d ' ' -f 1 $(ECO2_OPENED); } > $(ECO_RESULTS)/13_route_nets.txt
	$(call eco_openroad,13_route,$(BACKEND_SETTINGS) ECO_INPUT=$(ECO_RESULTS)/13_changed.odb ECO_NETS=$(ECO_RESULTS)/13_route_nets.txt \
	  ECO_OUTPUT=$@ ECO_REPORT=$(ECO_REPORTS)/13_route.txt ECO_THREADS=$(NUM_CORES) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	  ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) ECO_ROUTE_MARGIN=$(ECO_ROUTE_MARGIN) ECO_ROUTE_TOP_LAYER=$(ECO_ROUTE_TOP_LAYER) ECO_ROUTE_PORT_LAYER=$(ECO2_ROUTE_PORT_LAYER) \
	  ECO_ROUTE_RESUME=$(ECO_ROUTE_RESUME),eco/route.tcl)

# Timing with the patched constraints, in which scan_en is free in the shift mode. Besides the slack, every
# register must have a clock in both modes (eco/unclocked.tcl): with scan_en held at 1, the clock gates pass
# no clock, and the registers behind them went untimed.
ECO2_SDC = SDC_FUNC=$(ECO_SDC_FUNC) SDC_SHIFT=$(ECO_SDC_SHIFT)

eco2-timing: $(ECO_REPORTS)/13_timing.txt

$(ECO_STAMPS)/13_timing: $(ECO_RESULTS)/13_routed.odb $(ECO_SRC)/applied FORCE
	$(call stamp,$(ECO_RESULTS)/13_routed.odb $(BUILD)/backend_platform.tcl $(ECO_SDC_FUNC) $(ECO_SDC_SHIFT) $(BACKEND_TCL) flow/eco.tcl eco/timing.tcl eco/unclocked.tcl,$(ECO_SETTINGS) $(OPENROAD_VERSION))

$(ECO_REPORTS)/13_timing.txt: $(ECO_STAMPS)/13_timing
	$(call eco_openroad,13_extract,$(ECO_SETTINGS) $(ECO2_SDC) ECO_STEP=extract ECO_DATABASE=13_routed,flow/eco.tcl)
	$(call eco_openroad,13_timing_func,$(ECO_SETTINGS) $(ECO2_SDC) ECO_STEP=timing ECO_DATABASE=13_routed MODE=func,flow/eco.tcl)
	$(call eco_openroad,13_timing_shift,$(ECO_SETTINGS) $(ECO2_SDC) ECO_STEP=timing ECO_DATABASE=13_routed MODE=shift,flow/eco.tcl)
	$(call eco_openroad,13_unclocked,$(ECO_SETTINGS) $(ECO2_SDC) ECO_DATABASE=13_routed ECO_UNCLOCKED=$(ECO_REPORTS)/13_unclocked.txt,eco/unclocked.tcl)
	$(call eco_openroad,13_timing,ECO_BASE_REPORTS=$(REPORTS) ECO_DATABASE=13_routed ECO_RELEASE=2.2 ECO_TIMING=$@.new,eco/timing.tcl)
	mv $@.new $@
	cat $(ECO_REPORTS)/13_unclocked.txt $@

# the unclocked count alone, on any routed database of the change and any constraints, for example release
# 2.0's shift constraints, under which it must fail
ECO_UNCLOCKED_DATABASE ?= 13_routed
ECO_UNCLOCKED_SDC ?= $(ECO2_SDC)

eco-unclocked:
	$(call eco_openroad,unclocked,$(ECO_SETTINGS) $(ECO_UNCLOCKED_SDC) ECO_DATABASE=$(ECO_UNCLOCKED_DATABASE) ECO_UNCLOCKED=$(ECO_REPORTS)/unclocked.txt,eco/unclocked.tcl)
	cat $(ECO_REPORTS)/unclocked.txt

ifneq ($(BUILD),$(ECO_BUILD))
$(ECO_RESULTS)/11_eco.odb: $(ECO_REPORTS)/13_timing.txt
	cp $(ECO_RESULTS)/13_routed.odb $@.new
	mv $@.new $@
	cp $(ECO_SPARES) $(ECO_RESULTS)/5_spares.tsv
	sort -u $(ECO_RESULTS)/12_used_spares.txt $(ECO_RESULTS)/13_used_spares.txt > $(ECO_USED)
endif

# The base's handoff target calls make again for the resolved SDC, and that call would not keep the changed
# database old, so its steps are spelled out here, each call told to keep it.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) -o $(ECO_RESULTS)/11_eco.odb $(ECO2_SDC)
ECO_HANDOFF = $(ECO_BUILD)/handoff
ECO_VIEWS = $(ECO_BUILD)/views

.PHONY: eco-handoff
eco-handoff: $(ECO_RESULTS)/11_eco.odb
	$(ECO_MAKE) $(ECO_BUILD)/platform.tcl $(ECO_BUILD)/backend_platform.tcl
	$(ECO_MAKE) gds views
	$(ECO_MAKE) -j $(HANDOFF_JOBS) resolved-sdc
	@mkdir -p $(ECO_HANDOFF)
	rm -f $(ECO_HANDOFF)/final.spef
	cp $(ECO_RESULTS)/final.gds $(ECO_RESULTS)/final.v $(ECO_VIEWS)/sce.lef $(ECO_HANDOFF)/
	cp $(foreach corner,$(CORNERS),$(ECO_VIEWS)/sce_$(corner).lib) $(ECO_HANDOFF)/
	for corner in $(CORNERS); do cp $(ECO_RESULTS)/final.spef $(ECO_HANDOFF)/sce_$$corner.spef; done
	cp $(ECO_SDC_FUNC) $(ECO_SDC_SHIFT) $(foreach run,$(RESOLVED),$(ECO_VIEWS)/sce_$(run).sdc) $(ECO_HANDOFF)/
	$(ECO_MAKE) -j $(HANDOFF_JOBS) read-views
	ls -l $(ECO_HANDOFF)

# The change's sign-off and every own check on its build. A build that fails stops it, so that no sign-off
# judges, or records, an older database. The chains and pins are the base's, since the change moves neither.
ECO_FINAL = $(ECO_RESULTS)/final.odb
ECO_SIGNOFF_FLAGS ?=

.PHONY: eco-signoff eco-checks
eco-signoff:
	@mkdir -p build/signoff
	@status=0; \
	$(MAKE) eco-synth eco-handoff eco-image eco-layers || { echo "eco-signoff: the change's build failed, so nothing is signed off"; exit 1; }; \
	$(MAKE) eco-checks > build/signoff/eco_checks.log 2>&1 & checks=$$!; \
	$(ECO_SIGNOFF) $(ECO_SIGNOFF_FLAGS) --out build/signoff/sce_eco || status=1; \
	wait $$checks || status=1; \
	cat build/signoff/eco_checks.log; \
	exit $$status

# The own checks, beside the sign-off command, since none reads what it writes. Each runs even when an
# earlier one fails, and the target fails if any did.
eco-checks:
	@status=0; \
	ODB=$(ECO_FINAL) CHAINS=$(REPORTS)/scan_chains.txt checks/scan_shift/run.sh || status=1; \
	RTL=$(ECO_SRC)/rtl checks/xprop/run.sh || status=1; \
	RTL=$(ECO_SRC)/rtl checks/latency/run.sh || status=1; \
	ODB=$(ECO_FINAL) SPEF=$(ECO_RESULTS)/final.spef TB=$(ECO_SRC)/tb/sce_tb.sv SPARES_USED=$(ECO_USED) checks/power/run.sh || status=1; \
	ODB=$(ECO_FINAL) SPEF=$(ECO_RESULTS)/final.spef $(ECO2_SDC) PLATFORM_SETTINGS=$(BUILD)/platform.tcl \
	  BACKEND_SETTINGS=$(BUILD)/backend_platform.tcl checks/clock_slew/run.sh || status=1; \
	ODB=$(ECO_FINAL) openroad -no_init -no_splash -exit checks/slvt_share.tcl || status=1; \
	$(MAKE) check-placed PLACED=$(ECO_FINAL) SPARES_USED=$(ECO_USED) || status=1; \
	python3 flow/compare_pins.py flow/pins.csv $(ECO_FINAL) || status=1; \
	python3 flow/compare_pins.py flow/pins.csv $(ECO_VIEWS)/sce.lef || status=1; \
	$(MAKE) eco-lockstep || status=1; \
	echo "eco-checks: $$([ $$status -eq 0 ] && echo every own check passed || echo an own check failed)"; \
	exit $$status

# the changed block with the used spares marked
.PHONY: eco-image
eco-image: $(ECO_REPORTS)/eco_final.png

$(ECO_REPORTS)/eco_final.png: $(ECO_FINAL) $(ECO_USED) eco/image.tcl
	rm -f $@ $(ECO_REPORTS)/eco_region.png
	env $(COMMON_SETTINGS) RESULTS=$(ECO_RESULTS) ECO_MARK_CELLS=$(ECO_USED) ECO_IMAGE=$@ \
	  ECO_MARK_NETS=$(ECO_RESULTS)/13_routed_route/route_nets.txt ECO_IMAGE_REGION=$(ECO_REPORTS)/eco_region.png \
	  PLATFORM_SETTINGS=$(BUILD)/platform.tcl QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -gui eco/image.tcl > $(ECO_LOGS)/eco_image.log 2>&1
	grep "^cells marked\|^nets marked" $(ECO_LOGS)/eco_image.log
	test -s $@ -a -s $(ECO_REPORTS)/eco_region.png

# the layers whose shapes differ between release 2.0's GDS and the changed block's, an XOR a layer: the masks
# that the change needs
.PHONY: eco-layers
eco-layers: $(ECO_REPORTS)/12_layers.txt

$(ECO_REPORTS)/12_layers.txt: $(RESULTS)/final.gds $(ECO_RESULTS)/final.gds eco/gds_xor.py
	$(or $(PYTHON_EXE),python3) eco/gds_xor.py $(RESULTS)/final.gds $(ECO_RESULTS)/final.gds \
	  --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --report $@.new > $(ECO_LOGS)/12_layers.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/12_layers.log; exit 1; }
	mv $@.new $@
	tail -n 2 $@

# Further draws of sign-off's DRC windows on the ECO's layout, one folder a seed, and how many of the windows
# that the ECO changed (its routed wires and the patch's cells) the sign-off run and these draws judged.
# A seed draws the same windows on release 2.0's layout and on the changed block's (seen at seeds 2, 5, 7 and
# 11), so the seeds are 2, 5, 7 and 11, those of seeds 1 to 16 whose draws of release 2.0's layout reached a
# touched window that no earlier draw had, and 17 to 23 and 27, whose window lists were not kept.
ECO_DRC_SEEDS = 2 5 7 11 17 18 19 20 21 22 23 27
ECO_DRC_DRAWS = build/signoff/sce_eco/drc $(foreach seed,$(ECO_DRC_SEEDS),build/signoff/eco_drc_seed$(seed)/drc)

.PHONY: eco-drc-draws eco-drc-windows
eco-drc-draws:
	@status=0; \
	for seed in $(ECO_DRC_SEEDS); do \
	  $(ECO_SIGNOFF) --only drc --seed $$seed --out build/signoff/eco_drc_seed$$seed || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-drc-windows || status=1; \
	exit $$status

eco-drc-windows:
	$(or $(PYTHON_EXE),python3) eco/drc_touched.py $(ECO_RESULTS) $(ECO_DRC_DRAWS) > build/signoff/eco_drc_windows.txt
	cat build/signoff/eco_drc_windows.txt

# The flow's KLayout deck on every window that the change touched, in release 2.0's GDS and the changed
# block's, failing on a marker that only the changed block has (eco/drc_windows_diff.py). It stands in for the
# touched windows that no draw of sign-off's DRC judged; ECO_DRC_DIFF_FLAGS=--plant must fail.
ECO_DRC_DIFF_FLAGS ?=

.PHONY: eco-drc-diff
eco-drc-diff:
	$(or $(PYTHON_EXE),python3) eco/drc_windows_diff.py --before $(RESULTS)/final.gds --after $(ECO_RESULTS)/final.gds \
	  --results $(ECO_RESULTS) --deck $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc --work $(ECO_REPORTS)/drc_diff \
	  $(ECO_DRC_DIFF_FLAGS) > build/signoff/eco_drc_diff.txt 2>&1 || { cat build/signoff/eco_drc_diff.txt; exit 1; }
	cat build/signoff/eco_drc_diff.txt

# Slack at every endpoint and clock arrival at every sink of the base's sign-off run against the ECO's, to
# trace a figure that moved (eco/compare_timing.py).
ECO_COMPARE_BASE ?= build/signoff/sce

.PHONY: eco-compare-timing
eco-compare-timing:
	$(ECO_PYTHON) eco/compare_timing.py $(ECO_COMPARE_BASE) build/signoff/sce_eco func shift > build/signoff/eco_compare_timing.txt
	cat build/signoff/eco_compare_timing.txt

# Release 2.0's RTL, prefixed r20_ into the build folder from rtl/, against the patched copy in lockstep, with
# IRQ_ENABLE.START never written 1 and the read data that the change alters (ID, and bit 2 of IRQ_STATUS and
# IRQ_ENABLE) left out of the comparison. The plant run must fail on a delay of res_valid, on each flip of read
# data bits beside the excepted ones, and on a write that sets IRQ_ENABLE.START.
ECO_LOCKSTEP = build/lockstep_eco
ECO_LOCKSTEP_SETTINGS = LOCKSTEP_RTL=$(ECO_SRC)/rtl LOCKSTEP_REFERENCE=$(ECO_LOCKSTEP)/release_2_0 LOCKSTEP_PREFIX=r20_ \
  LOCKSTEP_RELEASES='2.0 2.2' LOCKSTEP_ENABLE_ZERO=00000004 \
  LOCKSTEP_EXCEPT='s_axi_rdata@00:ffffffff s_axi_rdata@08:00000002 s_axi_rdata@0c:00000004 s_axi_rdata@10:00000004'
ECO_LOCKSTEP_PLANTS = res_valid s_axi_rdata@0c:00000002 s_axi_rdata@10:00000008 s_axi_rdata@08:00000004 s_axi_rdata@18:00000004 \
  enable_zero

.PHONY: eco-lockstep eco-lockstep-plant eco-lockstep-reference

eco-lockstep-reference:
	ref/generate.sh --prefix r20_ rtl $(ECO_LOCKSTEP)/release_2_0

eco-lockstep: eco-src eco-lockstep-reference
	env $(ECO_LOCKSTEP_SETTINGS) $(LOCKSTEP) $(ECO_LOCKSTEP)

eco-lockstep-plant: eco-src eco-lockstep-reference
	env $(ECO_LOCKSTEP_SETTINGS) $(LOCKSTEP) $(addprefix --plant ,$(ECO_LOCKSTEP_PLANTS)) $(ECO_LOCKSTEP)
