# Crop bank 0 turned from MX to R0 in place, so its pins face the 20 um gap below it.
# Read over the placed design, it must fail the floorplan check's macro orientation.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sdu_chip ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
    - u_core.u_crop_writer.g_port\[0\].u_bank.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1685760 754320 ) N ;
END COMPONENTS
END DESIGN
