VERSION 5.8 ;
DESIGN correlator ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - spare_00_inv_0 INVx1_ASAP7_75t_R + FIXED ( 1080 2160 ) N ;
    - u_regs/_2942_ AO21x1_ASAP7_75t_R + PLACED ( 2160 2160 ) FS ;
    - TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
