.PHONY: eco

# 11 ECO on the routed database, timed from its own extraction at the slow, fast and typical corners in both
# modes. The stage mends a miss of sign-off's own bars on setup, hold, slew and capacitance, since its timing
# of an unchanged database is sign-off's (hold within 0.1 ps in the second full pass, slew equal in the
# third). A repair aims for the margins above them, so that the new and rerouted nets, timed from their
# global routes until the stage extracts them again, still meet the bars.
# Either target may be set on make's command line for one run.
ECO_HOLD_TARGET = 0
ECO_SETUP_TARGET = 0
ECO_HOLD_MARGIN = 5
ECO_SETUP_MARGIN = 10
# Slew is held to the constraints' 250 ps, under every corner's Liberty limit of 320 ps, and a repair aims for
# the margin under it. The route of the whole block from its guides that follows a change moved the slew of
# long nets by -31 to +11 ps at FF in the third full pass.
ECO_SLEW_LIMIT = 250
ECO_SLEW_MARGIN = 30
# Tcl files of edits for a function or metal-only change, sourced before the repair. None in the frozen design.
ECO_EDITS =
# A hold swap to a slower flavour needs this much setup slack at the cell, about twice the delay that the
# slowest swap of a small cell adds at SS.
ECO_SWAP_SETUP_ROOM = 30
# detailed routes that one run may start, each after a DRT-1231 stop, in a session of its own
ECO_ROUTE_ATTEMPTS = 2
# Useful skew for a register whose D misses setup by the margin: one buffer in front of its clock pin, where
# every path that it launches keeps ECO_SKEW_ROOM ps of setup and each of its data and scan inputs
# ECO_SKEW_HOLD_ROOM ps of hold at every corner, for at most ECO_SKEW_LIMIT registers. The ld_valid cone ends
# on sequencer registers of the ungated branch, which sits about 30 ps before the mean at SS, where the
# port budget counts from.
ECO_SKEW_BUFFER = BUFx4_ASAP7_75t_L
ECO_SKEW_ROOM = 100
ECO_SKEW_HOLD_ROOM = 15
ECO_SKEW_LIMIT = 8

ECO_SETTINGS = $(BACKEND_SETTINGS) \
  ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) \
  ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) \
  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
  ECO_EDITS='$(ECO_EDITS)' \
  ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) \
  ECO_SWAP_SETUP_ROOM=$(ECO_SWAP_SETUP_ROOM) \
  ECO_SKEW_BUFFER=$(ECO_SKEW_BUFFER) \
  ECO_SKEW_ROOM=$(ECO_SKEW_ROOM) \
  ECO_SKEW_HOLD_ROOM=$(ECO_SKEW_HOLD_ROOM) \
  ECO_SKEW_LIMIT=$(ECO_SKEW_LIMIT) \
  ECO_THREADS=$(NUM_CORES)

eco: $(RESULTS)/11_eco.odb

$(STAMPS)/eco: $(RESULTS)/10_route.odb FORCE
	$(call stamp,$< $(BUILD)/backend_platform.tcl $(SDC_FUNC) $(SDC_SHIFT) $(BACKEND_TCL) flow/eco.tcl $(ECO_EDITS),$(ECO_SETTINGS) $(NUM_CORES) $(OPENROAD_VERSION))

# Extraction, each mode's timing and the change run in sessions of their own. The sessions after the change
# pass at once when the database went through unchanged, and the report fails the stage on a missed target.
$(RESULTS)/11_eco.odb: $(STAMPS)/eco
	$(call openroad,11_eco_extract,$(ECO_SETTINGS) ECO_STEP=extract ECO_DATABASE=10_route,flow/eco.tcl)
	$(call openroad,11_eco_func,$(ECO_SETTINGS) ECO_STEP=timing ECO_DATABASE=10_route MODE=func,flow/eco.tcl)
	$(call openroad,11_eco_shift,$(ECO_SETTINGS) ECO_STEP=timing ECO_DATABASE=10_route MODE=shift,flow/eco.tcl)
	$(call openroad,11_eco,$(ECO_SETTINGS) ECO_STEP=repair,flow/eco.tcl)
	$(call openroad,11_eco_extract_after,$(ECO_SETTINGS) ECO_STEP=extract ECO_DATABASE=11_eco,flow/eco.tcl)
	$(call openroad,11_eco_func_after,$(ECO_SETTINGS) ECO_STEP=timing ECO_DATABASE=11_eco MODE=func,flow/eco.tcl)
	$(call openroad,11_eco_shift_after,$(ECO_SETTINGS) ECO_STEP=timing ECO_DATABASE=11_eco MODE=shift,flow/eco.tcl)
	$(call openroad,11_eco_report,$(ECO_SETTINGS) ECO_STEP=report,flow/eco.tcl)
