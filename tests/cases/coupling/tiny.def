VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rpe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
NETS 10 ;
    - clk ( PIN clk ) ( u_request_spine.req_valid$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M2 ( 0 1000 ) ( 90000 * ) ;
    - rst_n ( PIN rst_n ) ( u_ctrl.u_reset_sync.u_sync.stage\[1\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 0 2000 ) ( 5000 * )
      NEW M1 ( 5000 2000 ) VIA12 ;
    - hresetn ( PIN hresetn ) ( u_request_spine.req_valid$_DFF_P_ SI ) + USE SIGNAL
      + ROUTED M3 ( 0 3000 ) ( * 9000 ) ;
    - trst_n ( PIN trst_n ) ( tap1 A ) + USE SIGNAL
      + ROUTED M2 ( 0 4000 ) ( 3000 * ) ;
    - test_mode ( PIN test_mode ) ( tap1 B ) + USE SIGNAL
      + ROUTED M2 ( 0 5000 ) ( 2000 * ) ;
    - verdict_valid ( PIN verdict_valid ) ( output1 Y ) + USE SIGNAL
      + ROUTED M2 ( 99000 6000 ) ( 100000 * ) ;
    - spine_q ( u_request_spine.req_valid$_DFF_P_ QN ) ( output1 A ) + USE SIGNAL
      + ROUTED M4 ( 10000 7000 ) ( 99000 * )
      NEW M2 TAPER ( 10000 7000 ) RECT ( -20 -9 20 9 ) ;
    - core_q ( u_ctrl.u_reset_sync.u_sync.stage\[1\]$_DFF_P_ QN ) ( reset1 A ) + USE SIGNAL
      + ROUTED M2 ( 6000 8000 ) ( 7000 * ) ;
    - core_rst_n ( reset1 Y ) ( u_request_spine.req_valid$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M4 ( 7000 7200 ) ( 98000 * ) ;
    - tap_rst_n ( tap1 Y ) ( u_ctrl.u_tap.state\[0\]$_DFF_PN0_ RESETN ) + USE SIGNAL
      + ROUTED M2 ( 3000 4000 ) ( 4000 * ) ;
END NETS
END DESIGN
