# port bits first  count  kind    register                               register bit first
clk                   -  -   clock   -                                      -
stream_valid_n        -  -   qn      u_solve.stream_valid                   -
stream_first_n        -  -   qn      u_solve.stream_first                   -
stream_addr_n         0  6   qn      u_solve.stream_addr                    0
weight_n              0  32  qn      u_solve.g_lane[0].u_lane.collector     224
weight_n              32 32  qn      u_solve.g_lane[1].u_lane.collector     256
weight_n              64 32  qn      u_solve.g_lane[2].u_lane.collector     224
weight_n              96 32  qn      u_solve.g_lane[3].u_lane.collector     256
tag_valid_n           -  -   qn      u_balance.tag[1][8]                    -
tag_reread_n          -  -   qn      u_balance.tag[1][7]                    -
tag_layer_n           0  3   qn      u_balance.tag[1]                       0
gain_n                0  128 qn      u_balance.gain                         0
scale_n               0  24  qn      u_ctrl.scale                           0
decide_n              -  -   qn      u_balance.decide                       -
best_valid_n          -  -   qn      u_balance.best_valid                   -
test_positive_n       -  -   qn      u_balance.test_positive                -
test_layer_n          0  3   qn      u_balance.test_layer                   0
op_active_n           -  -   qn      u_balance.op_active                    -
op_layer_n            0  3   qn      u_balance.op_layer                     0
op_kind_n             0  2   qn      u_balance.op_kind                      0
updates_done_n        0  4   qn      u_balance.updates_done                 0
any_over_n            -  -   qn      u_balance.any_over                     -
last_resolve_n        -  -   qn      u_balance.last_resolve                 -
slot_init_n           -  -   qn      u_ctrl.balance_init                    -
any_over_d            -  -   d       u_balance.any_over                     -
gain_write_valid_d    -  -   d       u_balance.gain_write_valid             -
any_over_next         -  -   d_new   u_balance.any_over                     -
test_pass_next        -  -   d_new   u_balance.test_pass                    -
gain_write_valid_next -  -   d_new   u_balance.gain_write_valid             -
to_backoff_n          -  -   qn_new  u_balance.last_resolve                 -
