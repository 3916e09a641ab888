# Case for scripts/macro_power.py: one 512 x 32 SRAM, port A enables on one net and port B enables on another, as the SRAM wrapper ties them
VERSION 5.8 ;
DESIGN case_block ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
    - u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + PLACED ( 0 0 ) N ;
END COMPONENTS
NETS 16 ;
    - write_enable ( u_sram A_MEN ) ( u_sram A_WEN ) + USE SIGNAL ;
    - read_enable ( u_sram B_MEN ) ( u_sram B_REN ) + USE SIGNAL ;
    - n_a_ren ( u_sram A_REN ) + USE SIGNAL ;
    - n_b_wen ( u_sram B_WEN ) + USE SIGNAL ;
    - n_a_clk ( u_sram A_CLK ) + USE SIGNAL ;
    - n_b_clk ( u_sram B_CLK ) + USE SIGNAL ;
    - n_a_bist_men ( u_sram A_BIST_MEN ) + USE SIGNAL ;
    - n_a_bist_wen ( u_sram A_BIST_WEN ) + USE SIGNAL ;
    - n_a_bist_ren ( u_sram A_BIST_REN ) + USE SIGNAL ;
    - n_a_bist_clk ( u_sram A_BIST_CLK ) + USE SIGNAL ;
    - n_a_bist_en ( u_sram A_BIST_EN ) + USE SIGNAL ;
    - n_b_bist_men ( u_sram B_BIST_MEN ) + USE SIGNAL ;
    - n_b_bist_wen ( u_sram B_BIST_WEN ) + USE SIGNAL ;
    - n_b_bist_ren ( u_sram B_BIST_REN ) + USE SIGNAL ;
    - n_b_bist_clk ( u_sram B_BIST_CLK ) + USE SIGNAL ;
    - n_b_bist_en ( u_sram B_BIST_EN ) + USE SIGNAL ;
END NETS
END DESIGN
