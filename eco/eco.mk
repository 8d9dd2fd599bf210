# Release 1.1: the ROUNDS field, made as a functional ECO on release 1.0's routed database. Release 1.0's RTL,
# bench, model and flow stay as they are; the change to the RTL, the bench and the model is eco/rounds.patch,
# applied to a copy in build/eco/src.
ECO = build/eco
ECO_SRC = $(ECO)/src
ECO_STAMPS = $(ECO)/stamps
ECO_SIGNOFF = signoff run signoff/sce_eco.toml -j $(NUM_CORES)
ECO_SOURCES = $(sort $(wildcard rtl/*.v tb/* model/*.py tests/cases/*))

.PHONY: eco-src eco-ci lockstep

eco-src: $(ECO_SRC)/applied

$(ECO_STAMPS)/src: FORCE
	@mkdir -p $(ECO_STAMPS)
	@{ sha256sum $(ECO_SOURCES) eco/rounds.patch; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco src: inputs changed"; fi

$(ECO_SRC)/applied: $(ECO_STAMPS)/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	patch -p1 -s -d $(ECO_SRC) < eco/rounds.patch
	touch $@

# release 1.0's RTL and the patched RTL side by side at ROUNDS = 9, every output compared in every cycle
lockstep: eco-src
	eco/lockstep.sh rtl $(ECO_SRC)/rtl $(ECO)/lockstep

eco-ci: eco-src lockstep
	$(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_eco
	SCE_RELEASE_MODEL=model/sce_model.py python3 -m pytest -q -p no:cacheprovider $(ECO_SRC)/model
