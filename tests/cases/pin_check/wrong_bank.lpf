# ===========================================================================
# tie_top.lpf : pins, I/O standards and clocks, LFE5U-85F CABGA756
# ===========================================================================

# ---- clocks -------------------------------------------------------------
FREQUENCY PORT "clk_ref"                 25 MHZ;
FREQUENCY PORT "rgmii_rxc[0]"           125 MHZ;
FREQUENCY PORT "rgmii_rxc[1]"           125 MHZ;
FREQUENCY PORT "rgmii_rxc[2]"           125 MHZ;
FREQUENCY PORT "rgmii_rxc[3]"           125 MHZ;
FREQUENCY PORT "rgmii_rxc[4]"           125 MHZ;
FREQUENCY PORT "rgmii_rxc[5]"           125 MHZ;
FREQUENCY PORT "rgmii_rxc[6]"           125 MHZ;
FREQUENCY PORT "rgmii_rxc[7]"           125 MHZ;

# ---- reference, bank 3 --------------------------------------------------
LOCATE COMP "clk_ref"                SITE "AD32";
IOBUF  PORT "clk_ref"                IO_TYPE=LVCMOS33;

# ---- RGMII port 0, bank 7 -----------------------------------------------
LOCATE COMP "rgmii_rxc[0]"           SITE "P6";
LOCATE COMP "rgmii_rx_ctl[0]"        SITE "P7";
LOCATE COMP "rgmii_rxd[0]"           SITE "L7";
LOCATE COMP "rgmii_rxd[1]"           SITE "L6";
LOCATE COMP "rgmii_rxd[2]"           SITE "N3";
LOCATE COMP "rgmii_rxd[3]"           SITE "N4";
LOCATE COMP "rgmii_txc[0]"           SITE "L2";
LOCATE COMP "rgmii_tx_ctl[0]"        SITE "L3";
LOCATE COMP "rgmii_txd[0]"           SITE "V6";
LOCATE COMP "rgmii_txd[1]"           SITE "K4";
LOCATE COMP "rgmii_txd[2]"           SITE "K1";
LOCATE COMP "rgmii_txd[3]"           SITE "L1";

IOBUF  PORT "rgmii_rxc[0]"           IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rx_ctl[0]"        IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[0]"           IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[1]"           IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[2]"           IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[3]"           IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_txc[0]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_tx_ctl[0]"        IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[0]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[1]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[2]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[3]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# ---- RGMII port 1, bank 7 -----------------------------------------------
LOCATE COMP "rgmii_rxc[1]"           SITE "N6";
LOCATE COMP "rgmii_rx_ctl[1]"        SITE "N7";
LOCATE COMP "rgmii_rxd[4]"           SITE "K6";
LOCATE COMP "rgmii_rxd[5]"           SITE "K7";
LOCATE COMP "rgmii_rxd[6]"           SITE "K5";
LOCATE COMP "rgmii_rxd[7]"           SITE "L4";
LOCATE COMP "rgmii_txc[1]"           SITE "K2";
LOCATE COMP "rgmii_tx_ctl[1]"        SITE "J1";
LOCATE COMP "rgmii_txd[4]"           SITE "H2";
LOCATE COMP "rgmii_txd[5]"           SITE "H3";
LOCATE COMP "rgmii_txd[6]"           SITE "J3";
LOCATE COMP "rgmii_txd[7]"           SITE "K3";

IOBUF  PORT "rgmii_rxc[1]"           IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rx_ctl[1]"        IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[4]"           IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[5]"           IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[6]"           IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[7]"           IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_txc[1]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_tx_ctl[1]"        IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[4]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[5]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[6]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[7]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# ---- RGMII port 2, bank 6 -----------------------------------------------
LOCATE COMP "rgmii_rxc[2]"           SITE "R7";
LOCATE COMP "rgmii_rx_ctl[2]"        SITE "T7";
LOCATE COMP "rgmii_rxd[8]"           SITE "R6";
LOCATE COMP "rgmii_rxd[9]"           SITE "T6";
LOCATE COMP "rgmii_rxd[10]"          SITE "U6";
LOCATE COMP "rgmii_rxd[11]"          SITE "U7";
LOCATE COMP "rgmii_txc[2]"           SITE "P2";
LOCATE COMP "rgmii_tx_ctl[2]"        SITE "P3";
LOCATE COMP "rgmii_txd[8]"           SITE "R3";
LOCATE COMP "rgmii_txd[9]"           SITE "T3";
LOCATE COMP "rgmii_txd[10]"          SITE "N1";
LOCATE COMP "rgmii_txd[11]"          SITE "P1";

IOBUF  PORT "rgmii_rxc[2]"           IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rx_ctl[2]"        IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[8]"           IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[9]"           IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[10]"          IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[11]"          IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_txc[2]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_tx_ctl[2]"        IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[8]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[9]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[10]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[11]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# ---- RGMII port 3, bank 6 -----------------------------------------------
LOCATE COMP "rgmii_rxc[3]"           SITE "P5";
LOCATE COMP "rgmii_rx_ctl[3]"        SITE "P4";
LOCATE COMP "rgmii_rxd[12]"          SITE "R4";
LOCATE COMP "rgmii_rxd[13]"          SITE "T5";
LOCATE COMP "rgmii_rxd[14]"          SITE "T4";
LOCATE COMP "rgmii_rxd[15]"          SITE "U5";
LOCATE COMP "rgmii_txc[3]"           SITE "R1";
LOCATE COMP "rgmii_tx_ctl[3]"        SITE "T2";
LOCATE COMP "rgmii_txd[12]"          SITE "W3";
LOCATE COMP "rgmii_txd[13]"          SITE "Y3";
LOCATE COMP "rgmii_txd[14]"          SITE "U2";
LOCATE COMP "rgmii_txd[15]"          SITE "U3";

IOBUF  PORT "rgmii_rxc[3]"           IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rx_ctl[3]"        IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[12]"          IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[13]"          IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[14]"          IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[15]"          IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_txc[3]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_tx_ctl[3]"        IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[12]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[13]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[14]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[15]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# ---- RGMII port 4, bank 2 -----------------------------------------------
LOCATE COMP "rgmii_rxc[4]"           SITE "P27";
LOCATE COMP "rgmii_rx_ctl[4]"        SITE "P26";
LOCATE COMP "rgmii_rxd[16]"          SITE "K27";
LOCATE COMP "rgmii_rxd[17]"          SITE "K26";
LOCATE COMP "rgmii_rxd[18]"          SITE "K28";
LOCATE COMP "rgmii_rxd[19]"          SITE "L29";
LOCATE COMP "rgmii_txc[4]"           SITE "H31";
LOCATE COMP "rgmii_tx_ctl[4]"        SITE "H30";
LOCATE COMP "rgmii_txd[16]"          SITE "J30";
LOCATE COMP "rgmii_txd[17]"          SITE "K30";
LOCATE COMP "rgmii_txd[18]"          SITE "F31";
LOCATE COMP "rgmii_txd[19]"          SITE "E32";

IOBUF  PORT "rgmii_rxc[4]"           IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rx_ctl[4]"        IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[16]"          IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[17]"          IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[18]"          IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[19]"          IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_txc[4]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_tx_ctl[4]"        IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[16]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[17]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[18]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[19]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# ---- RGMII port 5, bank 2 -----------------------------------------------
LOCATE COMP "rgmii_rxc[5]"           SITE "N27";
LOCATE COMP "rgmii_rx_ctl[5]"        SITE "N26";
LOCATE COMP "rgmii_rxd[20]"          SITE "H27";
LOCATE COMP "rgmii_rxd[21]"          SITE "H28";
LOCATE COMP "rgmii_rxd[22]"          SITE "J26";
LOCATE COMP "rgmii_rxd[23]"          SITE "J27";
LOCATE COMP "rgmii_txc[5]"           SITE "F32";
LOCATE COMP "rgmii_tx_ctl[5]"        SITE "H32";
LOCATE COMP "rgmii_txd[20]"          SITE "F30";
LOCATE COMP "rgmii_txd[21]"          SITE "E30";
LOCATE COMP "rgmii_txd[22]"          SITE "C32";
LOCATE COMP "rgmii_txd[23]"          SITE "D32";

IOBUF  PORT "rgmii_rxc[5]"           IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rx_ctl[5]"        IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[20]"          IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[21]"          IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[22]"          IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[23]"          IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_txc[5]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_tx_ctl[5]"        IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[20]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[21]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[22]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[23]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# ---- RGMII port 6, bank 2 -----------------------------------------------
LOCATE COMP "rgmii_rxc[6]"           SITE "L26";
LOCATE COMP "rgmii_rx_ctl[6]"        SITE "L27";
LOCATE COMP "rgmii_rxd[24]"          SITE "L31";
LOCATE COMP "rgmii_rxd[25]"          SITE "L30";
LOCATE COMP "rgmii_rxd[26]"          SITE "J29";
LOCATE COMP "rgmii_rxd[27]"          SITE "K29";
LOCATE COMP "rgmii_txc[6]"           SITE "B32";
LOCATE COMP "rgmii_tx_ctl[6]"        SITE "C31";
LOCATE COMP "rgmii_txd[24]"          SITE "D30";
LOCATE COMP "rgmii_txd[25]"          SITE "D31";
LOCATE COMP "rgmii_txd[26]"          SITE "D29";
LOCATE COMP "rgmii_txd[27]"          SITE "E29";

IOBUF  PORT "rgmii_rxc[6]"           IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rx_ctl[6]"        IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[24]"          IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[25]"          IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[26]"          IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[27]"          IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_txc[6]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_tx_ctl[6]"        IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[24]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[25]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[26]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[27]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# ---- RGMII port 7, bank 2 -----------------------------------------------
LOCATE COMP "rgmii_rxc[7]"           SITE "N30";
LOCATE COMP "rgmii_rx_ctl[7]"        SITE "N29";
LOCATE COMP "rgmii_rxd[28]"          SITE "K31";
LOCATE COMP "rgmii_rxd[29]"          SITE "J32";
LOCATE COMP "rgmii_rxd[30]"          SITE "K32";
LOCATE COMP "rgmii_rxd[31]"          SITE "L32";
LOCATE COMP "rgmii_txc[7]"           SITE "F29";
LOCATE COMP "rgmii_tx_ctl[7]"        SITE "F28";
LOCATE COMP "rgmii_txd[28]"          SITE "C28";
LOCATE COMP "rgmii_txd[29]"          SITE "D28";
LOCATE COMP "rgmii_txd[30]"          SITE "C29";
LOCATE COMP "rgmii_txd[31]"          SITE "C30";

IOBUF  PORT "rgmii_rxc[7]"           IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rx_ctl[7]"        IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[28]"          IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[29]"          IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[30]"          IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[31]"          IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_txc[7]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_tx_ctl[7]"        IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[28]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[29]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[30]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[31]"          IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# ---- PHY management, bank 6 ---------------------------------------------
LOCATE COMP "mdc"                    SITE "T1";
LOCATE COMP "mdio"                   SITE "U1";
LOCATE COMP "phy_rst_n[0]"           SITE "V1";
LOCATE COMP "phy_rst_n[1]"           SITE "W1";
LOCATE COMP "phy_rst_n[2]"           SITE "Y7";
LOCATE COMP "phy_rst_n[3]"           SITE "Y6";
LOCATE COMP "phy_rst_n[4]"           SITE "Y5";
LOCATE COMP "phy_rst_n[5]"           SITE "W5";
LOCATE COMP "phy_rst_n[6]"           SITE "Y4";
LOCATE COMP "phy_rst_n[7]"           SITE "W4";

IOBUF  PORT "mdc"                    IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "mdio"                   IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
IOBUF  PORT "phy_rst_n[0]"           IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "phy_rst_n[1]"           IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "phy_rst_n[2]"           IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "phy_rst_n[3]"           IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "phy_rst_n[4]"           IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "phy_rst_n[5]"           IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "phy_rst_n[6]"           IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "phy_rst_n[7]"           IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# ---- SRAM control and address, bank 4 -----------------------------------
LOCATE COMP "sram_clk"               SITE "AJ29";
LOCATE COMP "sram_oe_n"              SITE "AJ30";
LOCATE COMP "sram_we_n"              SITE "AH32";
LOCATE COMP "sram_ce_n"              SITE "AG32";
LOCATE COMP "sram_adv_ld_n"          SITE "AK29";
LOCATE COMP "sram_a[0]"              SITE "AK30";
LOCATE COMP "sram_a[1]"              SITE "AH30";
LOCATE COMP "sram_a[2]"              SITE "AG30";
LOCATE COMP "sram_a[3]"              SITE "AJ28";
LOCATE COMP "sram_a[4]"              SITE "AH28";
LOCATE COMP "sram_a[5]"              SITE "AG28";
LOCATE COMP "sram_a[6]"              SITE "AG29";
LOCATE COMP "sram_a[7]"              SITE "AM31";
LOCATE COMP "sram_a[8]"              SITE "AL32";
LOCATE COMP "sram_a[9]"              SITE "AK31";
LOCATE COMP "sram_a[10]"             SITE "AJ31";
LOCATE COMP "sram_a[11]"             SITE "AM30";
LOCATE COMP "sram_a[12]"             SITE "AL30";
LOCATE COMP "sram_a[13]"             SITE "AK32";
LOCATE COMP "sram_a[14]"             SITE "AJ32";
LOCATE COMP "sram_a[15]"             SITE "AL28";
LOCATE COMP "sram_a[16]"             SITE "AK28";
LOCATE COMP "sram_a[17]"             SITE "AM28";
LOCATE COMP "sram_a[18]"             SITE "AM29";

IOBUF  PORT "sram_clk"               IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_oe_n"              IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_we_n"              IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_ce_n"              IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_adv_ld_n"          IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[0]"              IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[1]"              IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[2]"              IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[3]"              IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[4]"              IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[5]"              IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[6]"              IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[7]"              IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[8]"              IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[9]"              IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[10]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[11]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[12]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[13]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[14]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[15]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[16]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[17]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_a[18]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# ---- SRAM data, bank 3 --------------------------------------------------
LOCATE COMP "sram_dq[0]"             SITE "R32";
LOCATE COMP "sram_dq[1]"             SITE "T31";
LOCATE COMP "sram_dq[2]"             SITE "W30";
LOCATE COMP "sram_dq[3]"             SITE "Y30";
LOCATE COMP "sram_dq[4]"             SITE "T32";
LOCATE COMP "sram_dq[5]"             SITE "U32";
LOCATE COMP "sram_dq[6]"             SITE "V32";
LOCATE COMP "sram_dq[7]"             SITE "W32";
LOCATE COMP "sram_dq[8]"             SITE "Y26";
LOCATE COMP "sram_dq[9]"             SITE "Y27";
LOCATE COMP "sram_dq[10]"            SITE "Y28";
LOCATE COMP "sram_dq[11]"            SITE "W28";
LOCATE COMP "sram_dq[12]"            SITE "Y29";
LOCATE COMP "sram_dq[13]"            SITE "W29";
LOCATE COMP "sram_dq[14]"            SITE "AB26";
LOCATE COMP "sram_dq[15]"            SITE "AC27";
LOCATE COMP "sram_dq[16]"            SITE "AB28";
LOCATE COMP "sram_dq[17]"            SITE "AB27";
LOCATE COMP "sram_dq[18]"            SITE "AC26";
LOCATE COMP "sram_dq[19]"            SITE "AD26";
LOCATE COMP "sram_dq[20]"            SITE "AD27";
LOCATE COMP "sram_dq[21]"            SITE "AE27";
LOCATE COMP "sram_dq[22]"            SITE "AE28";
LOCATE COMP "sram_dq[23]"            SITE "AE29";
LOCATE COMP "sram_dq[24]"            SITE "AB30";
LOCATE COMP "sram_dq[25]"            SITE "AB29";
LOCATE COMP "sram_dq[26]"            SITE "AC28";
LOCATE COMP "sram_dq[27]"            SITE "AD29";
LOCATE COMP "sram_dq[28]"            SITE "W31";
LOCATE COMP "sram_dq[29]"            SITE "Y32";
LOCATE COMP "sram_dq[30]"            SITE "AD30";
LOCATE COMP "sram_dq[31]"            SITE "AE30";
LOCATE COMP "sram_dq[32]"            SITE "AC30";
LOCATE COMP "sram_dq[33]"            SITE "AB31";
LOCATE COMP "sram_dq[34]"            SITE "AC31";
LOCATE COMP "sram_dq[35]"            SITE "AE31";

IOBUF  PORT "sram_dq[0]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[1]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[2]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[3]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[4]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[5]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[6]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[7]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[8]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[9]"             IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[10]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[11]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[12]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[13]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[14]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[15]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[16]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[17]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[18]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[19]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[20]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[21]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[22]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[23]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[24]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[25]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[26]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[27]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[28]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[29]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[30]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[31]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[32]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[33]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[34]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sram_dq[35]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# ---- QSPI slave and interrupt, bank 3 -----------------------------------
LOCATE COMP "qspi_sclk"              SITE "P31";
LOCATE COMP "qspi_cs_n"              SITE "P30";
LOCATE COMP "qspi_io[0]"             SITE "R30";
LOCATE COMP "qspi_io[1]"             SITE "T30";
LOCATE COMP "qspi_io[2]"             SITE "N32";
LOCATE COMP "qspi_io[3]"             SITE "P32";
LOCATE COMP "irq_n"                  SITE "U31";

IOBUF  PORT "qspi_sclk"              IO_TYPE=LVCMOS33;
IOBUF  PORT "qspi_cs_n"              IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF  PORT "qspi_io[0]"             IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF  PORT "qspi_io[1]"             IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF  PORT "qspi_io[2]"             IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF  PORT "qspi_io[3]"             IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF  PORT "irq_n"                  IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;

# ---- status LEDs, bank 1 ------------------------------------------------
LOCATE COMP "led[0]"                 SITE "A19";
LOCATE COMP "led[1]"                 SITE "B19";
LOCATE COMP "led[2]"                 SITE "C19";
LOCATE COMP "led[3]"                 SITE "D19";
LOCATE COMP "led[4]"                 SITE "E19";
LOCATE COMP "led[5]"                 SITE "F19";
LOCATE COMP "led[6]"                 SITE "A20";
LOCATE COMP "led[7]"                 SITE "C20";

IOBUF  PORT "led[0]"                 IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "led[1]"                 IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "led[2]"                 IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "led[3]"                 IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "led[4]"                 IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "led[5]"                 IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "led[6]"                 IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF  PORT "led[7]"                 IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
