# the black box keeps the engine's default parameter on every instance, which the netlist reader of openroad rejects;
# the engines are instantiated without override, so it is dropped
setparam -unset REQ_DEPTH t:ila_engine
