# ============================================================================
# bad_floorplan.def   Floorplan fragment with faults the check must find
# ============================================================================
# A turned weight macro, a 6 um channel between flat-field tables, a camera
# pin on the east edge and a ring pin on M9.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN alnasl_dse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 247320 166320 ) ;
ROW ROW_1_1 asap7sc7p5t 2160 2160 FS DO 4500 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_ffc.u_table_0.u_macro fakeram_256x128 + FIXED ( 2160 2160 ) FN ;
    - u_ffc.u_table_1.u_macro fakeram_256x128 + FIXED ( 24880 2160 ) N ;
    - u_encoder.u_weights.u_macro fakeram7_64x256 + FIXED ( 120000 60000 ) E ;
    - u_row_buffer.u_bank_0.u_macro fakeram_256x64 + FIXED ( 60000 80000 ) N ;
END COMPONENTS
PINS 3 ;
    - cam0_data[0] + NET cam0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 247278 98652 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 42 12 )
        + FIXED ( 125436 42 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -12 -42 ) ( 12 42 )
        + FIXED ( 110316 166278 ) N ;
END PINS
END DESIGN
