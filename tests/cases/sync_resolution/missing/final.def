VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 341280 170640 ) ;
COMPONENTS 5 ;
    - u_p23_ctrl.u_off_req_sync.stage1$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 99900 151470 ) FS ;
    - u_p23_ctrl.u_off_req_sync.stage2$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 201906 151470 ) FS ;
    - load_slew8120 BUFx2_ASAP7_75t_R + SOURCE TIMING
      + PLACED ( 106002 155250 ) FS ;
    - u_reg_bridge.u_ack_sync.stage1$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 27486 159030 ) S ;
    - u_reg_bridge.u_ack_sync.stage2$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 26136 159030 ) FS ;
END COMPONENTS
END DESIGN
