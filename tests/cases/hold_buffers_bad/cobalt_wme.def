VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cobalt_wme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - u_splicer/_100_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_splicer/_101_ NAND2xp5_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u_splicer/_102_ INVx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 1000 1350 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 2000 1350 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
END COMPONENTS
END DESIGN
