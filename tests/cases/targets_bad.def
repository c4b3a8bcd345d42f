VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wolin_mxb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 104320 ) ;
COMPONENTS 8 ;
    - u_clocking.u_gate_port0.u_icg ICGx2_ASAP7_75t_R + PLACED ( 40000 40500 ) N ;
    - clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 20000 40500 ) N ;
    - u_port0.u_ingress.ingress_valid SDFHx1_ASAP7_75t_R + PLACED ( 30000 90720 ) N ;
    - u_port0.u_ingress.transport_valid SDFHx1_ASAP7_75t_SL + PLACED ( 40000 60480 ) N ;
    - u_allocator.issue_valid SDFHx1_ASAP7_75t_SL + PLACED ( 50000 30240 ) N ;
    - u_ring.frame_valid SDFHx1_ASAP7_75t_SL + PLACED ( 10000 30240 ) N ;
    - output_buffer BUFx2_ASAP7_75t_R + PLACED ( 60000 30240 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
END COMPONENTS
END DESIGN
