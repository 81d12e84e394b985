# Flow only, never read by sign-off or written into the views: hold margin on the engine's input paths,
# sourced after the func SDC by each stage that repairs hold (cts.tcl, global_route.tcl, eco.tcl).
#
# The top times each engine from its timing model. The model's hold check at an input pin holds the engine's
# own clock tree, about 160 ps at FF, as a fixed value, and the top's derate of the model acts on its delay
# arcs only, while flat timing derates that tree by 5% late. On the sixth build u_eng6/clu_req_data[170] held
# +6.1 ps in the top's timing and -3.7 ps flat (make check-flat-timing). The margin belongs inside the engine:
# given to the top's hold repair instead, it put 1,476 hold cells into the 2.16 um rows at the cluster edges,
# against 852, and global routing overflowed there (runs/top_pass7.rst). The inputs from the cluster and the
# spine are taken as arriving 10 ps earlier than the budget's 0 ps, so that the engine's own hold repair
# leaves that margin.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -min -10 \
  [get_ports {clu_req_valid clu_req_data[*] clu_rsp_ready rst_n iss_grant_lookup iss_grant_cfg rsp_valid rsp_data[*] cfg_timeout[*] tmo_hold}]
