VERSION 5.8 ;
DESIGN mxu_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 170000 ) ;
COMPONENTS 4 ;
    - u_cell BUFx4_ASAP7_75t_L + PLACED ( 2000 2000 ) N ;
    - u_act_sram0.u_macro fakeram_256x64 + FIXED ( 2000 20000 ) N ;
    - u_strip0 mxu_strip + FIXED ( 10000 10000 ) N ;
    - u_strip1 mxu_strip + FIXED ( 70000 10000 ) FN ;
END COMPONENTS
END DESIGN
