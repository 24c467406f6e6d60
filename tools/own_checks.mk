# timing and power sessions of the project's own checks, $(1): script, $(2): log without .log
own_session = $(LAYPNR) -no_init -no_splash -exit $(1) > $(2).log 2>&1

# Activity for the idle power check. The RTL run traces the ports and the slices' entry gates that mark the windows,
# and each netlist run writes the activity of one window, ending at the window's close.
# $(1): folder holding files.f, $(2): bench, $(3): plusargs
trace_windows = $(POPPY) sim -f $(1)/files.f --top $(2) --threads $(SIMULATION_THREADS) \
	--build-threads $(SIMULATION_THREADS) $(3) -vcd $(1)/run.vcd > $(1)/simulation.log 2>&1

# $(1): folder holding files.f, $(2): bench, $(3): plusargs, $(4): scope, $(5): start, $(6): end, both in ps.
# A run stopped at the window's end exits 1, so only the activity's duration, checked afterwards, tells a good run.
window_activity = { $(call simulate_netlist,$(1),$(2),$(3) --activity $(1)/activity.saif --activity-scope $(4) \
	--activity-from $(5) -timeout $(6)) || true; }
