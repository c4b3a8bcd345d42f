VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wolin_mxb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 464346 275670 ) ;
COMPONENTS 7 ;
    - u_port0.u_rob_bank0.u_macro fakeram7_64x256 + FIXED ( 4160 70176 ) W ;
    - u_port1.u_rob_bank0.u_macro fakeram7_64x256 + FIXED ( 81910 70176 ) FN ;
    - u_port2.u_reqbuf_lo.u_macro fakeregfile_64x64 + FIXED ( 20000 38160 ) FN ;
    - keepout_buffer BUFx2_ASAP7_75t_R + PLACED ( 80000 100000 ) N ;
    - u_ring.u_reset_sync.sync_stage1 SDFHx1_ASAP7_75t_R + PLACED ( 10000 50000 ) N ;
    - u_port0.ingress_valid DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 270000 ) N ;
    - u_port0.transport_valid SDFHx1_ASAP7_75t_R + PLACED ( 14000 260000 ) N ;
END COMPONENTS
PINS 6 ;
    - port_req_data[200] + NET port_req_data[200] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 30000 120 ) N ;
    - port_req_data[0] + NET port_req_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M9 ( -12 -120 ) ( 12 120 ) + PLACED ( 30000 275550 ) N ;
    - xbar_clk + NET xbar_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -120 -16 ) ( 120 16 ) + PLACED ( 120 40000 ) N ;
    - chan_req_valid[7] + NET chan_req_valid[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 5000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 20000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 20500 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ring.u_reset_sync.sync_stage1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_ring.u_reset_sync.sync_stage1 QN ) + USE SIGNAL ;
    - port_req_data[200] ( PIN port_req_data[200] ) ( keepout_buffer A ) + USE SIGNAL
      + ROUTED M8 ( 30000 120 ) ( 30000 100000 ) ;
    - xbar_clk ( PIN xbar_clk ) ( u_ring.u_reset_sync.sync_stage1 CLK ) + USE CLOCK ;
END NETS
END DESIGN
