==============================================================================
Noatak-CFE ECO Stage against Sign-off, Release 1.3
==============================================================================

The tables below are generated: ``make correlation`` (``scripts/correlation.py``)
wrote them from run V4-SO, the clean ``make signoff`` of commit 8c8066b, whose
layouts are byte for byte those of release 1.3. Each gives, for one level in
``func``, sign-off's 20 worst setup endpoints at SS and 10 worst hold
endpoints at FF from the whole sign-off run, with the ECO stage's last
reading of the same routed layout beside them (``reports/5_3_eco.slacks.*``),
and the difference, ECO stage minus sign-off. The check fails on a difference
over 5 ps or on an endpoint that the stage lacks. Slack is in ps.

1 cfe_slice
==============================================================================

.. code-block:: text

   cfe_slice, mode func: slack in ps, ECO stage minus sign-off as the difference

   Setup at SS, the 20 worst endpoints of sign-off:

   ==========================================  =========  =========  =========  ====
   Endpoint                                     Sign-off        ECO      Diff.
   ==========================================  =========  =========  =========  ====
   u_accum.s4_gradient_avg[15]$_DFF_P_/D            42.8       42.8       -0.0
   u_ingress.s1_owd[31]$_DFFE_PP_/D                 42.9       42.9       +0.0
   u_ingress.s1_owd[23]$_DFFE_PP_/D                 42.9       42.9       -0.0
   u_notify.fb_data_low[39]$_SDFFE_PP0P_/D          43.3       43.3       +0.0
   u_notify.fb_data_low[33]$_SDFFE_PP0P_/D          43.5       43.5       +0.0
   u_accum.s4_gradient_avg[13]$_DFF_P_/D            44.4       44.4       +0.0
   u_accum.s4_gradient_avg[14]$_DFF_P_/D            44.4       44.4       -0.0
   u_notify.fb_data_low[35]$_SDFFE_PP0P_/D          44.7       44.7       +0.0
   u_notify.fb_data_low[36]$_SDFFE_PP0P_/D          45.2       45.2       -0.0
   u_notify.fb_data_low[34]$_SDFFE_PP0P_/D          45.3       45.3       +0.0
   u_accum.s4_gap_reach_partial[28]$_DFF_P_/D       45.4       45.5       +0.0
   u_ingress.s1_owd[15]$_DFFE_PP_/D                 45.8       45.8       +0.0
   u_accum.s4_gap_reach_partial[22]$_DFF_P_/D       45.8       45.9       +0.0
   u_notify.fb_data_high[32]$_SDFFE_PP0P_/D         46.0       46.0       -0.0
   u_ingress.s1_owd[22]$_DFFE_PP_/D                 46.3       46.3       -0.0
   u_notify.fb_data_high[35]$_SDFFE_PP0P_/D         46.4       46.4       +0.0
   u_notify.fb_data_low[40]$_SDFFE_PP0P_/D          46.7       46.7       +0.0
   u_notify.fb_data_low[32]$_SDFFE_PP0P_/D          46.8       46.8       -0.0
   u_notify.fb_data_high[38]$_SDFFE_PP0P_/D         46.9       46.9       +0.0
   u_ingress.s1_owd[30]$_DFFE_PP_/D                 47.0       47.0       +0.0
   ==========================================  =========  =========  =========  ====

   Hold at FF, the 10 worst endpoints of sign-off:

   ===========================================  =========  =========  =========  ====
   Endpoint                                      Sign-off        ECO      Diff.
   ===========================================  =========  =========  =========  ====
   u_accum.s6_gap_lead[6]$_DFF_P_/SI                  6.6        6.6       -0.0
   u_accum.s5_gap_lead[14]$_DFF_P_/SI                 7.8        7.8       -0.0
   u_notify.entry_rate_avg[3][15]$_DFFE_PP_/SI        7.8        7.8       -0.0
   u_accum.s6_product_carry[6]$_DFF_P_/SI             8.3        8.3       -0.0
   u_state_ram.s3_last_owd[7]$_DFFE_PP_/SI            8.8        8.8       +0.0
   u_state_ram.walk_row[7]$_SDFFE_PP0P_/SI            9.4        9.4       +0.0
   u_accum.s4_gap[1]$_DFF_P_/SI                       9.6        9.6       +0.0
   u_accum.s5_shift_gradient[10]$_DFF_P_/SI          10.0       10.0       +0.0
   u_accum.s6_gap_lead[14]$_DFF_P_/SI                10.1       10.1       +0.0
   u_state_ram.walk_row[1]$_SDFFE_PP0P_/SI           10.1       10.1       +0.0
   ===========================================  =========  =========  =========  ====

   largest difference 0.0 ps, 0 endpoints over 5.0 ps

2 cfe_top
==============================================================================

.. code-block:: text

   cfe_top, mode func: slack in ps, ECO stage minus sign-off as the difference

   Setup at SS, the 20 worst endpoints of sign-off:

   ===================================================================  =========  =========  =========  ====
   Endpoint                                                              Sign-off        ECO      Diff.
   ===================================================================  =========  =========  =========  ====
   u_reg_fabric.bus_rdata[17]$_DFFE_PP_/D                                    44.2       44.2       +0.0
   u_reg_fabric.bus_rdata[24]$_DFFE_PP_/D                                    45.7       45.6       -0.0
   u_reg_fabric.bus_rdata[31]$_DFFE_PP_/D                                    46.7       46.7       +0.0
   u_reg_fabric.bus_rdata[23]$_DFFE_PP_/D                                    47.0       47.0       +0.0
   u_pkt_build.u_icrc.record_sums[117]$_DFF_P_/D                             48.4       48.4       +0.0
   u_reg_fabric.bus_rdata[3]$_DFFE_PP_/D                                     48.5       48.5       -0.0
   u_reg_fabric.bus_rdata[22]$_DFFE_PP_/D                                    49.1       49.1       +0.0
   u_pkt_build.u_axis_out.gen_bit[476].gen_held.output_bit$_DFFE_PP_/D       49.2       49.2       +0.0
   u_pkt_build.u_axis_out.gen_bit[22].gen_held.output_bit$_DFFE_PP_/D        49.6       49.6       +0.0
   u_pkt_build.u_axis_out.gen_bit[463].gen_held.output_bit$_DFFE_PP_/D       49.7       49.7       +0.0
   u_pkt_build.u_axis_out.gen_bit[21].gen_held.output_bit$_DFFE_PP_/D        50.0       50.0       +0.0
   u_pkt_build.u_axis_out.gen_bit[457].gen_held.output_bit$_DFFE_PP_/D       50.1       50.1       +0.0
   u_pkt_build.u_axis_out.gen_bit[496].gen_held.output_bit$_DFFE_PP_/D       50.1       50.1       +0.0
   u_pkt_build.u_axis_out.gen_bit[1].gen_held.output_bit$_DFFE_PP_/D         50.2       50.2       -0.0
   u_pkt_build.u_axis_out.gen_bit[275].gen_held.output_bit$_DFFE_PP_/D       50.3       50.3       +0.0
   u_pkt_build.u_axis_out.gen_bit[6].gen_held.output_bit$_DFFE_PP_/D         50.4       50.4       +0.0
   u_pkt_build.u_axis_out.gen_bit[18].gen_held.output_bit$_DFFE_PP_/D        50.5       50.5       -0.0
   u_pkt_build.u_axis_out.gen_bit[38].gen_held.output_bit$_DFFE_PP_/D        50.5       50.5       +0.0
   u_pkt_build.u_axis_out.gen_bit[13].gen_held.output_bit$_DFFE_PP_/D        50.7       50.7       +0.0
   u_pkt_build.u_axis_out.gen_bit[477].gen_held.output_bit$_DFFE_PP_/D       50.7       50.7       -0.0
   ===================================================================  =========  =========  =========  ====

   Hold at FF, the 10 worst endpoints of sign-off:

   ===================================================================  =========  =========  =========  ====
   Endpoint                                                              Sign-off        ECO      Diff.
   ===================================================================  =========  =========  =========  ====
   u_pkt_build.u_axis_out.gen_bit[297].gen_held.skid_bit$_DFFE_PP_/SI         8.4        8.4       +0.0
   u_fb_ingress.select[0]$_DFFE_PP_/SI                                       11.8       11.8       +0.0
   u_reg_fabric.udp_source_port[12]$_DFFE_PP_/SI                             12.1       12.1       +0.0
   u_reg_fabric.bus_rdata[0]$_DFFE_PP_/SI                                    12.8       12.8       -0.0
   u_reg_fabric.src_ip[90]$_DFFE_PP_/SI                                      12.9       12.9       +0.0
   u_pkt_build.u_axis_out.gen_bit[224].gen_held.skid_bit$_DFFE_PP_/SI        13.0       13.0       +0.0
   u_fb_ingress.gen_queue[1].u_queue.link_data[93]$_DFF_P_/SI                13.2       13.2       -0.0
   u_fb_ingress.gen_queue[0].u_queue.first_half[0][94]$_DFFE_PP_/SI          13.4       13.4       +0.0
   u_lookup.peer_record[67]$_DFFE_PP_/SI                                     13.7       13.7       -0.0
   u_pkt_build.u_axis_out.gen_bit[55].gen_held.output_bit$_DFFE_PP_/SI       14.1       14.1       +0.0
   ===================================================================  =========  =========  =========  ====

   largest difference 0.0 ps, 0 endpoints over 5.0 ps
