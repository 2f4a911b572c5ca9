# Written by make views (views/views.mk, views/abstract.tcl) from build/eco/results/6_final.odb
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO wexford_dmd
  FOREIGN wexford_dmd 0 0 ;
  CLASS BLOCK ;
  SIZE 3643.2 BY 2276.64 ;
  PIN axi_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2162.16 0 2162.3 1 ;
    END
  END axi_clk
  PIN axi_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2171.82 0 2171.96 1 ;
    END
  END axi_rst_n
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1821.3 0 1821.44 1 ;
    END
  END clk
  PIN dec_extrinsic_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3530.2 2275.64 3530.34 2276.64 ;
    END
  END dec_extrinsic_data[0]
  PIN dec_extrinsic_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3503.98 2275.64 3504.12 2276.64 ;
    END
  END dec_extrinsic_data[10]
  PIN dec_extrinsic_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3512.72 2275.64 3512.86 2276.64 ;
    END
  END dec_extrinsic_data[11]
  PIN dec_extrinsic_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3477.76 2275.64 3477.9 2276.64 ;
    END
  END dec_extrinsic_data[12]
  PIN dec_extrinsic_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3451.54 2275.64 3451.68 2276.64 ;
    END
  END dec_extrinsic_data[13]
  PIN dec_extrinsic_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3469.02 2275.64 3469.16 2276.64 ;
    END
  END dec_extrinsic_data[14]
  PIN dec_extrinsic_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3442.8 2275.64 3442.94 2276.64 ;
    END
  END dec_extrinsic_data[15]
  PIN dec_extrinsic_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3390.36 2275.64 3390.5 2276.64 ;
    END
  END dec_extrinsic_data[16]
  PIN dec_extrinsic_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3434.06 2275.64 3434.2 2276.64 ;
    END
  END dec_extrinsic_data[17]
  PIN dec_extrinsic_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3407.84 2275.64 3407.98 2276.64 ;
    END
  END dec_extrinsic_data[18]
  PIN dec_extrinsic_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3364.14 2275.64 3364.28 2276.64 ;
    END
  END dec_extrinsic_data[19]
  PIN dec_extrinsic_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3486.5 2275.64 3486.64 2276.64 ;
    END
  END dec_extrinsic_data[1]
  PIN dec_extrinsic_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3329.18 2275.64 3329.32 2276.64 ;
    END
  END dec_extrinsic_data[20]
  PIN dec_extrinsic_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3311.7 2275.64 3311.84 2276.64 ;
    END
  END dec_extrinsic_data[21]
  PIN dec_extrinsic_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3416.58 2275.64 3416.72 2276.64 ;
    END
  END dec_extrinsic_data[22]
  PIN dec_extrinsic_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3337.92 2275.64 3338.06 2276.64 ;
    END
  END dec_extrinsic_data[23]
  PIN dec_extrinsic_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3372.88 2275.64 3373.02 2276.64 ;
    END
  END dec_extrinsic_data[24]
  PIN dec_extrinsic_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3399.1 2275.64 3399.24 2276.64 ;
    END
  END dec_extrinsic_data[25]
  PIN dec_extrinsic_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3320.44 2275.64 3320.58 2276.64 ;
    END
  END dec_extrinsic_data[26]
  PIN dec_extrinsic_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3346.66 2275.64 3346.8 2276.64 ;
    END
  END dec_extrinsic_data[27]
  PIN dec_extrinsic_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3381.62 2275.64 3381.76 2276.64 ;
    END
  END dec_extrinsic_data[28]
  PIN dec_extrinsic_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3355.4 2275.64 3355.54 2276.64 ;
    END
  END dec_extrinsic_data[29]
  PIN dec_extrinsic_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3521.46 2275.64 3521.6 2276.64 ;
    END
  END dec_extrinsic_data[2]
  PIN dec_extrinsic_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3425.32 2275.64 3425.46 2276.64 ;
    END
  END dec_extrinsic_data[30]
  PIN dec_extrinsic_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3547.68 2275.64 3547.82 2276.64 ;
    END
  END dec_extrinsic_data[31]
  PIN dec_extrinsic_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3573.9 2275.64 3574.04 2276.64 ;
    END
  END dec_extrinsic_data[3]
  PIN dec_extrinsic_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3538.94 2275.64 3539.08 2276.64 ;
    END
  END dec_extrinsic_data[4]
  PIN dec_extrinsic_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3460.28 2275.64 3460.42 2276.64 ;
    END
  END dec_extrinsic_data[5]
  PIN dec_extrinsic_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3565.16 2275.64 3565.3 2276.64 ;
    END
  END dec_extrinsic_data[6]
  PIN dec_extrinsic_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3556.42 2275.64 3556.56 2276.64 ;
    END
  END dec_extrinsic_data[7]
  PIN dec_extrinsic_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3495.24 2275.64 3495.38 2276.64 ;
    END
  END dec_extrinsic_data[8]
  PIN dec_extrinsic_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3582.64 2275.64 3582.78 2276.64 ;
    END
  END dec_extrinsic_data[9]
  PIN dec_extrinsic_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3294.22 2275.64 3294.36 2276.64 ;
    END
  END dec_extrinsic_ready
  PIN dec_extrinsic_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3302.96 2275.64 3303.1 2276.64 ;
    END
  END dec_extrinsic_valid
  PIN dec_prior_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3014.54 2275.64 3014.68 2276.64 ;
    END
  END dec_prior_data[0]
  PIN dec_prior_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3058.24 2275.64 3058.38 2276.64 ;
    END
  END dec_prior_data[10]
  PIN dec_prior_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3066.98 2275.64 3067.12 2276.64 ;
    END
  END dec_prior_data[11]
  PIN dec_prior_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3171.86 2275.64 3172 2276.64 ;
    END
  END dec_prior_data[12]
  PIN dec_prior_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3215.56 2275.64 3215.7 2276.64 ;
    END
  END dec_prior_data[13]
  PIN dec_prior_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3145.64 2275.64 3145.78 2276.64 ;
    END
  END dec_prior_data[14]
  PIN dec_prior_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3110.68 2275.64 3110.82 2276.64 ;
    END
  END dec_prior_data[15]
  PIN dec_prior_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3189.34 2275.64 3189.48 2276.64 ;
    END
  END dec_prior_data[16]
  PIN dec_prior_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3180.6 2275.64 3180.74 2276.64 ;
    END
  END dec_prior_data[17]
  PIN dec_prior_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3119.42 2275.64 3119.56 2276.64 ;
    END
  END dec_prior_data[18]
  PIN dec_prior_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3233.04 2275.64 3233.18 2276.64 ;
    END
  END dec_prior_data[19]
  PIN dec_prior_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3032.02 2275.64 3032.16 2276.64 ;
    END
  END dec_prior_data[1]
  PIN dec_prior_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3250.52 2275.64 3250.66 2276.64 ;
    END
  END dec_prior_data[20]
  PIN dec_prior_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3075.72 2275.64 3075.86 2276.64 ;
    END
  END dec_prior_data[21]
  PIN dec_prior_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3224.3 2275.64 3224.44 2276.64 ;
    END
  END dec_prior_data[22]
  PIN dec_prior_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3198.08 2275.64 3198.22 2276.64 ;
    END
  END dec_prior_data[23]
  PIN dec_prior_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3241.78 2275.64 3241.92 2276.64 ;
    END
  END dec_prior_data[24]
  PIN dec_prior_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3128.16 2275.64 3128.3 2276.64 ;
    END
  END dec_prior_data[25]
  PIN dec_prior_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3163.12 2275.64 3163.26 2276.64 ;
    END
  END dec_prior_data[26]
  PIN dec_prior_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3136.9 2275.64 3137.04 2276.64 ;
    END
  END dec_prior_data[27]
  PIN dec_prior_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3259.26 2275.64 3259.4 2276.64 ;
    END
  END dec_prior_data[28]
  PIN dec_prior_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3268 2275.64 3268.14 2276.64 ;
    END
  END dec_prior_data[29]
  PIN dec_prior_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3005.8 2275.64 3005.94 2276.64 ;
    END
  END dec_prior_data[2]
  PIN dec_prior_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3154.38 2275.64 3154.52 2276.64 ;
    END
  END dec_prior_data[30]
  PIN dec_prior_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3276.74 2275.64 3276.88 2276.64 ;
    END
  END dec_prior_data[31]
  PIN dec_prior_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3040.76 2275.64 3040.9 2276.64 ;
    END
  END dec_prior_data[3]
  PIN dec_prior_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3093.2 2275.64 3093.34 2276.64 ;
    END
  END dec_prior_data[4]
  PIN dec_prior_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3023.28 2275.64 3023.42 2276.64 ;
    END
  END dec_prior_data[5]
  PIN dec_prior_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3206.82 2275.64 3206.96 2276.64 ;
    END
  END dec_prior_data[6]
  PIN dec_prior_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3049.5 2275.64 3049.64 2276.64 ;
    END
  END dec_prior_data[7]
  PIN dec_prior_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3101.94 2275.64 3102.08 2276.64 ;
    END
  END dec_prior_data[8]
  PIN dec_prior_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3084.46 2275.64 3084.6 2276.64 ;
    END
  END dec_prior_data[9]
  PIN dec_prior_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2988.32 2275.64 2988.46 2276.64 ;
    END
  END dec_prior_ready
  PIN dec_prior_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2997.06 2275.64 2997.2 2276.64 ;
    END
  END dec_prior_valid
  PIN fe_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1129.67 1 1129.97 ;
    END
  END fe_clk
  PIN fe_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1120.15 1 1120.45 ;
    END
  END fe_rst_n
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3205.44 0 3205.58 1 ;
    END
  END irq
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  968.92 0 969.06 1 ;
    END
  END rst_n
  PIN s_axi_araddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2828.7 0 2828.84 1 ;
    END
  END s_axi_araddr[0]
  PIN s_axi_araddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2732.1 0 2732.24 1 ;
    END
  END s_axi_araddr[10]
  PIN s_axi_araddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2722.44 0 2722.58 1 ;
    END
  END s_axi_araddr[11]
  PIN s_axi_araddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2819.04 0 2819.18 1 ;
    END
  END s_axi_araddr[1]
  PIN s_axi_araddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2809.38 0 2809.52 1 ;
    END
  END s_axi_araddr[2]
  PIN s_axi_araddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2799.72 0 2799.86 1 ;
    END
  END s_axi_araddr[3]
  PIN s_axi_araddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2790.06 0 2790.2 1 ;
    END
  END s_axi_araddr[4]
  PIN s_axi_araddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2780.4 0 2780.54 1 ;
    END
  END s_axi_araddr[5]
  PIN s_axi_araddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2770.74 0 2770.88 1 ;
    END
  END s_axi_araddr[6]
  PIN s_axi_araddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2761.08 0 2761.22 1 ;
    END
  END s_axi_araddr[7]
  PIN s_axi_araddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2751.42 0 2751.56 1 ;
    END
  END s_axi_araddr[8]
  PIN s_axi_araddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2741.76 0 2741.9 1 ;
    END
  END s_axi_araddr[9]
  PIN s_axi_arready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2848.02 0 2848.16 1 ;
    END
  END s_axi_arready
  PIN s_axi_arvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2838.36 0 2838.5 1 ;
    END
  END s_axi_arvalid
  PIN s_axi_awaddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2287.74 0 2287.88 1 ;
    END
  END s_axi_awaddr[0]
  PIN s_axi_awaddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2191.14 0 2191.28 1 ;
    END
  END s_axi_awaddr[10]
  PIN s_axi_awaddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2181.48 0 2181.62 1 ;
    END
  END s_axi_awaddr[11]
  PIN s_axi_awaddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2278.08 0 2278.22 1 ;
    END
  END s_axi_awaddr[1]
  PIN s_axi_awaddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2268.42 0 2268.56 1 ;
    END
  END s_axi_awaddr[2]
  PIN s_axi_awaddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2258.76 0 2258.9 1 ;
    END
  END s_axi_awaddr[3]
  PIN s_axi_awaddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2249.1 0 2249.24 1 ;
    END
  END s_axi_awaddr[4]
  PIN s_axi_awaddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2239.44 0 2239.58 1 ;
    END
  END s_axi_awaddr[5]
  PIN s_axi_awaddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2229.78 0 2229.92 1 ;
    END
  END s_axi_awaddr[6]
  PIN s_axi_awaddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2220.12 0 2220.26 1 ;
    END
  END s_axi_awaddr[7]
  PIN s_axi_awaddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2210.46 0 2210.6 1 ;
    END
  END s_axi_awaddr[8]
  PIN s_axi_awaddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2200.8 0 2200.94 1 ;
    END
  END s_axi_awaddr[9]
  PIN s_axi_awready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2307.06 0 2307.2 1 ;
    END
  END s_axi_awready
  PIN s_axi_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2297.4 0 2297.54 1 ;
    END
  END s_axi_awvalid
  PIN s_axi_bready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2712.78 0 2712.92 1 ;
    END
  END s_axi_bready
  PIN s_axi_bresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2693.46 0 2693.6 1 ;
    END
  END s_axi_bresp[0]
  PIN s_axi_bresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2683.8 0 2683.94 1 ;
    END
  END s_axi_bresp[1]
  PIN s_axi_bvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2703.12 0 2703.26 1 ;
    END
  END s_axi_bvalid
  PIN s_axi_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3157.14 0 3157.28 1 ;
    END
  END s_axi_rdata[0]
  PIN s_axi_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3060.54 0 3060.68 1 ;
    END
  END s_axi_rdata[10]
  PIN s_axi_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3050.88 0 3051.02 1 ;
    END
  END s_axi_rdata[11]
  PIN s_axi_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3041.22 0 3041.36 1 ;
    END
  END s_axi_rdata[12]
  PIN s_axi_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3031.56 0 3031.7 1 ;
    END
  END s_axi_rdata[13]
  PIN s_axi_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3021.9 0 3022.04 1 ;
    END
  END s_axi_rdata[14]
  PIN s_axi_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3012.24 0 3012.38 1 ;
    END
  END s_axi_rdata[15]
  PIN s_axi_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3002.58 0 3002.72 1 ;
    END
  END s_axi_rdata[16]
  PIN s_axi_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2992.92 0 2993.06 1 ;
    END
  END s_axi_rdata[17]
  PIN s_axi_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2983.26 0 2983.4 1 ;
    END
  END s_axi_rdata[18]
  PIN s_axi_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2973.6 0 2973.74 1 ;
    END
  END s_axi_rdata[19]
  PIN s_axi_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3147.48 0 3147.62 1 ;
    END
  END s_axi_rdata[1]
  PIN s_axi_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2963.94 0 2964.08 1 ;
    END
  END s_axi_rdata[20]
  PIN s_axi_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2954.28 0 2954.42 1 ;
    END
  END s_axi_rdata[21]
  PIN s_axi_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2944.62 0 2944.76 1 ;
    END
  END s_axi_rdata[22]
  PIN s_axi_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2934.96 0 2935.1 1 ;
    END
  END s_axi_rdata[23]
  PIN s_axi_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2925.3 0 2925.44 1 ;
    END
  END s_axi_rdata[24]
  PIN s_axi_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2915.64 0 2915.78 1 ;
    END
  END s_axi_rdata[25]
  PIN s_axi_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2905.98 0 2906.12 1 ;
    END
  END s_axi_rdata[26]
  PIN s_axi_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2896.32 0 2896.46 1 ;
    END
  END s_axi_rdata[27]
  PIN s_axi_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2886.66 0 2886.8 1 ;
    END
  END s_axi_rdata[28]
  PIN s_axi_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2877 0 2877.14 1 ;
    END
  END s_axi_rdata[29]
  PIN s_axi_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3137.82 0 3137.96 1 ;
    END
  END s_axi_rdata[2]
  PIN s_axi_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2867.34 0 2867.48 1 ;
    END
  END s_axi_rdata[30]
  PIN s_axi_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2857.68 0 2857.82 1 ;
    END
  END s_axi_rdata[31]
  PIN s_axi_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3128.16 0 3128.3 1 ;
    END
  END s_axi_rdata[3]
  PIN s_axi_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3118.5 0 3118.64 1 ;
    END
  END s_axi_rdata[4]
  PIN s_axi_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3108.84 0 3108.98 1 ;
    END
  END s_axi_rdata[5]
  PIN s_axi_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3099.18 0 3099.32 1 ;
    END
  END s_axi_rdata[6]
  PIN s_axi_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3089.52 0 3089.66 1 ;
    END
  END s_axi_rdata[7]
  PIN s_axi_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3079.86 0 3080 1 ;
    END
  END s_axi_rdata[8]
  PIN s_axi_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3070.2 0 3070.34 1 ;
    END
  END s_axi_rdata[9]
  PIN s_axi_rready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3195.78 0 3195.92 1 ;
    END
  END s_axi_rready
  PIN s_axi_rresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3176.46 0 3176.6 1 ;
    END
  END s_axi_rresp[0]
  PIN s_axi_rresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3166.8 0 3166.94 1 ;
    END
  END s_axi_rresp[1]
  PIN s_axi_rvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3186.12 0 3186.26 1 ;
    END
  END s_axi_rvalid
  PIN s_axi_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2616.18 0 2616.32 1 ;
    END
  END s_axi_wdata[0]
  PIN s_axi_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2519.58 0 2519.72 1 ;
    END
  END s_axi_wdata[10]
  PIN s_axi_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2509.92 0 2510.06 1 ;
    END
  END s_axi_wdata[11]
  PIN s_axi_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2500.26 0 2500.4 1 ;
    END
  END s_axi_wdata[12]
  PIN s_axi_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2490.6 0 2490.74 1 ;
    END
  END s_axi_wdata[13]
  PIN s_axi_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2480.94 0 2481.08 1 ;
    END
  END s_axi_wdata[14]
  PIN s_axi_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2471.28 0 2471.42 1 ;
    END
  END s_axi_wdata[15]
  PIN s_axi_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2461.62 0 2461.76 1 ;
    END
  END s_axi_wdata[16]
  PIN s_axi_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2451.96 0 2452.1 1 ;
    END
  END s_axi_wdata[17]
  PIN s_axi_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2442.3 0 2442.44 1 ;
    END
  END s_axi_wdata[18]
  PIN s_axi_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2432.64 0 2432.78 1 ;
    END
  END s_axi_wdata[19]
  PIN s_axi_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2606.52 0 2606.66 1 ;
    END
  END s_axi_wdata[1]
  PIN s_axi_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2422.98 0 2423.12 1 ;
    END
  END s_axi_wdata[20]
  PIN s_axi_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2413.32 0 2413.46 1 ;
    END
  END s_axi_wdata[21]
  PIN s_axi_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2403.66 0 2403.8 1 ;
    END
  END s_axi_wdata[22]
  PIN s_axi_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2394 0 2394.14 1 ;
    END
  END s_axi_wdata[23]
  PIN s_axi_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2384.34 0 2384.48 1 ;
    END
  END s_axi_wdata[24]
  PIN s_axi_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2374.68 0 2374.82 1 ;
    END
  END s_axi_wdata[25]
  PIN s_axi_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2365.02 0 2365.16 1 ;
    END
  END s_axi_wdata[26]
  PIN s_axi_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2355.36 0 2355.5 1 ;
    END
  END s_axi_wdata[27]
  PIN s_axi_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2345.7 0 2345.84 1 ;
    END
  END s_axi_wdata[28]
  PIN s_axi_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2336.04 0 2336.18 1 ;
    END
  END s_axi_wdata[29]
  PIN s_axi_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2596.86 0 2597 1 ;
    END
  END s_axi_wdata[2]
  PIN s_axi_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2326.38 0 2326.52 1 ;
    END
  END s_axi_wdata[30]
  PIN s_axi_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2316.72 0 2316.86 1 ;
    END
  END s_axi_wdata[31]
  PIN s_axi_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2587.2 0 2587.34 1 ;
    END
  END s_axi_wdata[3]
  PIN s_axi_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2577.54 0 2577.68 1 ;
    END
  END s_axi_wdata[4]
  PIN s_axi_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2567.88 0 2568.02 1 ;
    END
  END s_axi_wdata[5]
  PIN s_axi_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2558.22 0 2558.36 1 ;
    END
  END s_axi_wdata[6]
  PIN s_axi_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2548.56 0 2548.7 1 ;
    END
  END s_axi_wdata[7]
  PIN s_axi_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2538.9 0 2539.04 1 ;
    END
  END s_axi_wdata[8]
  PIN s_axi_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2529.24 0 2529.38 1 ;
    END
  END s_axi_wdata[9]
  PIN s_axi_wready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2674.14 0 2674.28 1 ;
    END
  END s_axi_wready
  PIN s_axi_wstrb[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2654.82 0 2654.96 1 ;
    END
  END s_axi_wstrb[0]
  PIN s_axi_wstrb[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2645.16 0 2645.3 1 ;
    END
  END s_axi_wstrb[1]
  PIN s_axi_wstrb[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2635.5 0 2635.64 1 ;
    END
  END s_axi_wstrb[2]
  PIN s_axi_wstrb[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2625.84 0 2625.98 1 ;
    END
  END s_axi_wstrb[3]
  PIN s_axi_wvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2664.48 0 2664.62 1 ;
    END
  END s_axi_wvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  949.6 0 949.74 1 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  939.94 0 940.08 1 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  930.28 0 930.42 1 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  920.62 0 920.76 1 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  910.96 0 911.1 1 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  901.3 0 901.44 1 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  891.64 0 891.78 1 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  881.98 0 882.12 1 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  872.32 0 872.46 1 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  959.26 0 959.4 1 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3282.72 0 3282.86 1 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3273.06 0 3273.2 1 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3263.4 0 3263.54 1 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3253.74 0 3253.88 1 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3244.08 0 3244.22 1 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3234.42 0 3234.56 1 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3224.76 0 3224.9 1 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3215.1 0 3215.24 1 ;
    END
  END scan_out[7]
  PIN smp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 88.59 1 88.89 ;
    END
  END smp_data[0]
  PIN smp_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 183.79 1 184.09 ;
    END
  END smp_data[10]
  PIN smp_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 193.31 1 193.61 ;
    END
  END smp_data[11]
  PIN smp_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 202.83 1 203.13 ;
    END
  END smp_data[12]
  PIN smp_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 212.35 1 212.65 ;
    END
  END smp_data[13]
  PIN smp_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 221.87 1 222.17 ;
    END
  END smp_data[14]
  PIN smp_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 231.39 1 231.69 ;
    END
  END smp_data[15]
  PIN smp_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 2041.55 1 2041.85 ;
    END
  END smp_data[16]
  PIN smp_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 2051.07 1 2051.37 ;
    END
  END smp_data[17]
  PIN smp_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 2060.59 1 2060.89 ;
    END
  END smp_data[18]
  PIN smp_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 2070.11 1 2070.41 ;
    END
  END smp_data[19]
  PIN smp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 98.11 1 98.41 ;
    END
  END smp_data[1]
  PIN smp_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 2079.63 1 2079.93 ;
    END
  END smp_data[20]
  PIN smp_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 2089.15 1 2089.45 ;
    END
  END smp_data[21]
  PIN smp_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 2098.67 1 2098.97 ;
    END
  END smp_data[22]
  PIN smp_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 2108.19 1 2108.49 ;
    END
  END smp_data[23]
  PIN smp_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 2117.71 1 2118.01 ;
    END
  END smp_data[24]
  PIN smp_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 2127.23 1 2127.53 ;
    END
  END smp_data[25]
  PIN smp_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 2136.75 1 2137.05 ;
    END
  END smp_data[26]
  PIN smp_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 2146.27 1 2146.57 ;
    END
  END smp_data[27]
  PIN smp_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 2155.79 1 2156.09 ;
    END
  END smp_data[28]
  PIN smp_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 2165.31 1 2165.61 ;
    END
  END smp_data[29]
  PIN smp_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 107.63 1 107.93 ;
    END
  END smp_data[2]
  PIN smp_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 2174.83 1 2175.13 ;
    END
  END smp_data[30]
  PIN smp_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 2184.35 1 2184.65 ;
    END
  END smp_data[31]
  PIN smp_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 117.15 1 117.45 ;
    END
  END smp_data[3]
  PIN smp_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 126.67 1 126.97 ;
    END
  END smp_data[4]
  PIN smp_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 136.19 1 136.49 ;
    END
  END smp_data[5]
  PIN smp_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 145.71 1 146.01 ;
    END
  END smp_data[6]
  PIN smp_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 155.23 1 155.53 ;
    END
  END smp_data[7]
  PIN smp_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 164.75 1 165.05 ;
    END
  END smp_data[8]
  PIN smp_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 174.27 1 174.57 ;
    END
  END smp_data[9]
  PIN smp_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1139.19 1 1139.49 ;
    END
  END smp_start
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1148.71 1 1149.01 ;
    END
  END smp_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  10.12 2254.08 3633.08 2255.68 ;
        RECT  10.12 2226.88 3633.08 2228.48 ;
        RECT  10.12 2199.68 3633.08 2201.28 ;
        RECT  10.12 2172.48 3633.08 2174.08 ;
        RECT  10.12 2145.28 3633.08 2146.88 ;
        RECT  10.12 2118.08 3633.08 2119.68 ;
        RECT  10.12 2090.88 3633.08 2092.48 ;
        RECT  10.12 2063.68 3633.08 2065.28 ;
        RECT  10.12 2036.48 3633.08 2038.08 ;
        RECT  10.12 2009.28 3633.08 2010.88 ;
        RECT  10.12 1982.08 3633.08 1983.68 ;
        RECT  10.12 1954.88 3633.08 1956.48 ;
        RECT  10.12 1927.68 3633.08 1929.28 ;
        RECT  10.12 1900.48 3633.08 1902.08 ;
        RECT  10.12 1873.28 3633.08 1874.88 ;
        RECT  10.12 1846.08 3633.08 1847.68 ;
        RECT  10.12 1818.88 3633.08 1820.48 ;
        RECT  10.12 1791.68 3633.08 1793.28 ;
        RECT  10.12 1764.48 3633.08 1766.08 ;
        RECT  10.12 1737.28 3633.08 1738.88 ;
        RECT  10.12 1710.08 3633.08 1711.68 ;
        RECT  10.12 1682.88 3633.08 1684.48 ;
        RECT  10.12 1655.68 3633.08 1657.28 ;
        RECT  10.12 1628.48 3633.08 1630.08 ;
        RECT  10.12 1601.28 3633.08 1602.88 ;
        RECT  10.12 1574.08 3633.08 1575.68 ;
        RECT  10.12 1546.88 3633.08 1548.48 ;
        RECT  10.12 1519.68 3633.08 1521.28 ;
        RECT  10.12 1492.48 3633.08 1494.08 ;
        RECT  10.12 1465.28 3633.08 1466.88 ;
        RECT  10.12 1438.08 3633.08 1439.68 ;
        RECT  10.12 1410.88 3633.08 1412.48 ;
        RECT  10.12 1383.68 3633.08 1385.28 ;
        RECT  10.12 1356.48 3633.08 1358.08 ;
        RECT  10.12 1329.28 3633.08 1330.88 ;
        RECT  10.12 1302.08 3633.08 1303.68 ;
        RECT  10.12 1274.88 3633.08 1276.48 ;
        RECT  10.12 1247.68 3633.08 1249.28 ;
        RECT  10.12 1220.48 3633.08 1222.08 ;
        RECT  10.12 1193.28 3633.08 1194.88 ;
        RECT  10.12 1166.08 3633.08 1167.68 ;
        RECT  10.12 1138.88 3633.08 1140.48 ;
        RECT  10.12 1111.68 3633.08 1113.28 ;
        RECT  10.12 1084.48 3633.08 1086.08 ;
        RECT  10.12 1057.28 3633.08 1058.88 ;
        RECT  10.12 1030.08 3633.08 1031.68 ;
        RECT  10.12 1002.88 3633.08 1004.48 ;
        RECT  10.12 975.68 3633.08 977.28 ;
        RECT  10.12 948.48 3633.08 950.08 ;
        RECT  10.12 921.28 3633.08 922.88 ;
        RECT  10.12 894.08 3633.08 895.68 ;
        RECT  10.12 866.88 3633.08 868.48 ;
        RECT  10.12 839.68 3633.08 841.28 ;
        RECT  10.12 812.48 3633.08 814.08 ;
        RECT  10.12 785.28 3633.08 786.88 ;
        RECT  10.12 758.08 3633.08 759.68 ;
        RECT  10.12 730.88 3633.08 732.48 ;
        RECT  10.12 703.68 3633.08 705.28 ;
        RECT  10.12 676.48 3633.08 678.08 ;
        RECT  10.12 649.28 3633.08 650.88 ;
        RECT  10.12 622.08 3633.08 623.68 ;
        RECT  10.12 594.88 3633.08 596.48 ;
        RECT  10.12 567.68 3633.08 569.28 ;
        RECT  10.12 540.48 3633.08 542.08 ;
        RECT  10.12 513.28 3633.08 514.88 ;
        RECT  10.12 486.08 3633.08 487.68 ;
        RECT  10.12 458.88 3633.08 460.48 ;
        RECT  10.12 431.68 3633.08 433.28 ;
        RECT  10.12 404.48 3633.08 406.08 ;
        RECT  10.12 377.28 3633.08 378.88 ;
        RECT  10.12 350.08 3633.08 351.68 ;
        RECT  10.12 322.88 3633.08 324.48 ;
        RECT  10.12 295.68 3633.08 297.28 ;
        RECT  10.12 268.48 3633.08 270.08 ;
        RECT  10.12 241.28 3633.08 242.88 ;
        RECT  10.12 214.08 3633.08 215.68 ;
        RECT  10.12 186.88 3633.08 188.48 ;
        RECT  10.12 159.68 3633.08 161.28 ;
        RECT  10.12 132.48 3633.08 134.08 ;
        RECT  10.12 105.28 3633.08 106.88 ;
        RECT  10.12 78.08 3633.08 79.68 ;
        RECT  10.12 50.88 3633.08 52.48 ;
        RECT  10.12 23.68 3633.08 25.28 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  10.12 2240.48 3633.08 2242.08 ;
        RECT  10.12 2213.28 3633.08 2214.88 ;
        RECT  10.12 2186.08 3633.08 2187.68 ;
        RECT  10.12 2158.88 3633.08 2160.48 ;
        RECT  10.12 2131.68 3633.08 2133.28 ;
        RECT  10.12 2104.48 3633.08 2106.08 ;
        RECT  10.12 2077.28 3633.08 2078.88 ;
        RECT  10.12 2050.08 3633.08 2051.68 ;
        RECT  10.12 2022.88 3633.08 2024.48 ;
        RECT  10.12 1995.68 3633.08 1997.28 ;
        RECT  10.12 1968.48 3633.08 1970.08 ;
        RECT  10.12 1941.28 3633.08 1942.88 ;
        RECT  10.12 1914.08 3633.08 1915.68 ;
        RECT  10.12 1886.88 3633.08 1888.48 ;
        RECT  10.12 1859.68 3633.08 1861.28 ;
        RECT  10.12 1832.48 3633.08 1834.08 ;
        RECT  10.12 1805.28 3633.08 1806.88 ;
        RECT  10.12 1778.08 3633.08 1779.68 ;
        RECT  10.12 1750.88 3633.08 1752.48 ;
        RECT  10.12 1723.68 3633.08 1725.28 ;
        RECT  10.12 1696.48 3633.08 1698.08 ;
        RECT  10.12 1669.28 3633.08 1670.88 ;
        RECT  10.12 1642.08 3633.08 1643.68 ;
        RECT  10.12 1614.88 3633.08 1616.48 ;
        RECT  10.12 1587.68 3633.08 1589.28 ;
        RECT  10.12 1560.48 3633.08 1562.08 ;
        RECT  10.12 1533.28 3633.08 1534.88 ;
        RECT  10.12 1506.08 3633.08 1507.68 ;
        RECT  10.12 1478.88 3633.08 1480.48 ;
        RECT  10.12 1451.68 3633.08 1453.28 ;
        RECT  10.12 1424.48 3633.08 1426.08 ;
        RECT  10.12 1397.28 3633.08 1398.88 ;
        RECT  10.12 1370.08 3633.08 1371.68 ;
        RECT  10.12 1342.88 3633.08 1344.48 ;
        RECT  10.12 1315.68 3633.08 1317.28 ;
        RECT  10.12 1288.48 3633.08 1290.08 ;
        RECT  10.12 1261.28 3633.08 1262.88 ;
        RECT  10.12 1234.08 3633.08 1235.68 ;
        RECT  10.12 1206.88 3633.08 1208.48 ;
        RECT  10.12 1179.68 3633.08 1181.28 ;
        RECT  10.12 1152.48 3633.08 1154.08 ;
        RECT  10.12 1125.28 3633.08 1126.88 ;
        RECT  10.12 1098.08 3633.08 1099.68 ;
        RECT  10.12 1070.88 3633.08 1072.48 ;
        RECT  10.12 1043.68 3633.08 1045.28 ;
        RECT  10.12 1016.48 3633.08 1018.08 ;
        RECT  10.12 989.28 3633.08 990.88 ;
        RECT  10.12 962.08 3633.08 963.68 ;
        RECT  10.12 934.88 3633.08 936.48 ;
        RECT  10.12 907.68 3633.08 909.28 ;
        RECT  10.12 880.48 3633.08 882.08 ;
        RECT  10.12 853.28 3633.08 854.88 ;
        RECT  10.12 826.08 3633.08 827.68 ;
        RECT  10.12 798.88 3633.08 800.48 ;
        RECT  10.12 771.68 3633.08 773.28 ;
        RECT  10.12 744.48 3633.08 746.08 ;
        RECT  10.12 717.28 3633.08 718.88 ;
        RECT  10.12 690.08 3633.08 691.68 ;
        RECT  10.12 662.88 3633.08 664.48 ;
        RECT  10.12 635.68 3633.08 637.28 ;
        RECT  10.12 608.48 3633.08 610.08 ;
        RECT  10.12 581.28 3633.08 582.88 ;
        RECT  10.12 554.08 3633.08 555.68 ;
        RECT  10.12 526.88 3633.08 528.48 ;
        RECT  10.12 499.68 3633.08 501.28 ;
        RECT  10.12 472.48 3633.08 474.08 ;
        RECT  10.12 445.28 3633.08 446.88 ;
        RECT  10.12 418.08 3633.08 419.68 ;
        RECT  10.12 390.88 3633.08 392.48 ;
        RECT  10.12 363.68 3633.08 365.28 ;
        RECT  10.12 336.48 3633.08 338.08 ;
        RECT  10.12 309.28 3633.08 310.88 ;
        RECT  10.12 282.08 3633.08 283.68 ;
        RECT  10.12 254.88 3633.08 256.48 ;
        RECT  10.12 227.68 3633.08 229.28 ;
        RECT  10.12 200.48 3633.08 202.08 ;
        RECT  10.12 173.28 3633.08 174.88 ;
        RECT  10.12 146.08 3633.08 147.68 ;
        RECT  10.12 118.88 3633.08 120.48 ;
        RECT  10.12 91.68 3633.08 93.28 ;
        RECT  10.12 64.48 3633.08 66.08 ;
        RECT  10.12 37.28 3633.08 38.88 ;
    END
  END VDD
  OBS
    LAYER nwell ;
     RECT  0 0 3633.08 2276.64 ;
    LAYER pwell ;
     RECT  0 0 3633.08 2276.64 ;
    LAYER li1 ;
     RECT  0 0 3633.08 2276.64 ;
    LAYER met1 ;
     RECT  0 0 3633.08 2276.64 ;
    LAYER met2 ;
     RECT  0 0 3633.08 2276.64 ;
    LAYER met3 ;
     RECT  0 0 3633.08 2276.64 ;
    LAYER met4 ;
     RECT  0 0 3633.08 2276.64 ;
    LAYER met5 ;
     RECT  0 0 3633.08 2276.64 ;
  END
END wexford_dmd
END LIBRARY
