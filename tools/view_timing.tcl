# Timer settings of the hand-off's timing views, sourced by flow/handoff.tcl before the views are written.
#
# By default the router's timer takes the inputs of one gate that carry the same net as switching
# together. On run 15 that put 6.1 ps more on the OA332x1 _057698_, whose A2 and A3 are both on net134
# from input134, and made the slow view's setup of apb_pwdata[0] 5.9 ps more than the block's as
# sign-off times it. Sign-off's timer, and the top's, time each input on its own, so the views are
# written the same way.
set_joint_inputs 0
