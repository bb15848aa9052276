# Deliberate test bug: twelve cells, a third of them hold buffers and a third SLVT, over both cell mix limits
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_mix_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 13 ;
- TAP_0 TAPCELL_ASAP7_75t_R ;
- state_0 SDFHx1_ASAP7_75t_L ;
- state_1 SDFHx1_ASAP7_75t_L ;
- logic_0 NAND2xp5_ASAP7_75t_R ;
- logic_1 NAND2xp5_ASAP7_75t_R ;
- logic_2 XOR2xp5_ASAP7_75t_SL ;
- logic_3 XOR2xp5_ASAP7_75t_SL ;
- logic_4 INVx1_ASAP7_75t_SL ;
- logic_5 INVx1_ASAP7_75t_SL ;
- hold1 BUFx2_ASAP7_75t_R ;
- hold2 BUFx2_ASAP7_75t_R ;
- hold3 BUFx2_ASAP7_75t_R ;
- hold4 BUFx2_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
