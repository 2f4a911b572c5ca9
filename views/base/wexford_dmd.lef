# Written by make views (views/views.mk, views/abstract.tcl) from build/base/results/6_final.odb
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO wexford_dmd
  FOREIGN wexford_dmd 0 0 ;
  CLASS BLOCK ;
  SIZE 3642.28 BY 2276.64 ;
  PIN axi_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2161.24 0 2161.38 1 ;
    END
  END axi_clk
  PIN axi_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2170.9 0 2171.04 1 ;
    END
  END axi_rst_n
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1820.84 0 1820.98 1 ;
    END
  END clk
  PIN dec_extrinsic_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1566.23 3642.28 1566.53 ;
    END
  END dec_extrinsic_data[0]
  PIN dec_extrinsic_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1661.43 3642.28 1661.73 ;
    END
  END dec_extrinsic_data[10]
  PIN dec_extrinsic_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1670.95 3642.28 1671.25 ;
    END
  END dec_extrinsic_data[11]
  PIN dec_extrinsic_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1680.47 3642.28 1680.77 ;
    END
  END dec_extrinsic_data[12]
  PIN dec_extrinsic_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1689.99 3642.28 1690.29 ;
    END
  END dec_extrinsic_data[13]
  PIN dec_extrinsic_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1699.51 3642.28 1699.81 ;
    END
  END dec_extrinsic_data[14]
  PIN dec_extrinsic_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1709.03 3642.28 1709.33 ;
    END
  END dec_extrinsic_data[15]
  PIN dec_extrinsic_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1718.55 3642.28 1718.85 ;
    END
  END dec_extrinsic_data[16]
  PIN dec_extrinsic_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1728.07 3642.28 1728.37 ;
    END
  END dec_extrinsic_data[17]
  PIN dec_extrinsic_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1737.59 3642.28 1737.89 ;
    END
  END dec_extrinsic_data[18]
  PIN dec_extrinsic_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1747.11 3642.28 1747.41 ;
    END
  END dec_extrinsic_data[19]
  PIN dec_extrinsic_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1575.75 3642.28 1576.05 ;
    END
  END dec_extrinsic_data[1]
  PIN dec_extrinsic_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1756.63 3642.28 1756.93 ;
    END
  END dec_extrinsic_data[20]
  PIN dec_extrinsic_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1766.15 3642.28 1766.45 ;
    END
  END dec_extrinsic_data[21]
  PIN dec_extrinsic_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1775.67 3642.28 1775.97 ;
    END
  END dec_extrinsic_data[22]
  PIN dec_extrinsic_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1785.19 3642.28 1785.49 ;
    END
  END dec_extrinsic_data[23]
  PIN dec_extrinsic_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1794.71 3642.28 1795.01 ;
    END
  END dec_extrinsic_data[24]
  PIN dec_extrinsic_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1804.23 3642.28 1804.53 ;
    END
  END dec_extrinsic_data[25]
  PIN dec_extrinsic_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1813.75 3642.28 1814.05 ;
    END
  END dec_extrinsic_data[26]
  PIN dec_extrinsic_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1823.27 3642.28 1823.57 ;
    END
  END dec_extrinsic_data[27]
  PIN dec_extrinsic_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1832.79 3642.28 1833.09 ;
    END
  END dec_extrinsic_data[28]
  PIN dec_extrinsic_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1842.31 3642.28 1842.61 ;
    END
  END dec_extrinsic_data[29]
  PIN dec_extrinsic_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1585.27 3642.28 1585.57 ;
    END
  END dec_extrinsic_data[2]
  PIN dec_extrinsic_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1851.83 3642.28 1852.13 ;
    END
  END dec_extrinsic_data[30]
  PIN dec_extrinsic_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1861.35 3642.28 1861.65 ;
    END
  END dec_extrinsic_data[31]
  PIN dec_extrinsic_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1594.79 3642.28 1595.09 ;
    END
  END dec_extrinsic_data[3]
  PIN dec_extrinsic_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1604.31 3642.28 1604.61 ;
    END
  END dec_extrinsic_data[4]
  PIN dec_extrinsic_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1613.83 3642.28 1614.13 ;
    END
  END dec_extrinsic_data[5]
  PIN dec_extrinsic_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1623.35 3642.28 1623.65 ;
    END
  END dec_extrinsic_data[6]
  PIN dec_extrinsic_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1632.87 3642.28 1633.17 ;
    END
  END dec_extrinsic_data[7]
  PIN dec_extrinsic_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1642.39 3642.28 1642.69 ;
    END
  END dec_extrinsic_data[8]
  PIN dec_extrinsic_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1651.91 3642.28 1652.21 ;
    END
  END dec_extrinsic_data[9]
  PIN dec_extrinsic_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1870.87 3642.28 1871.17 ;
    END
  END dec_extrinsic_ready
  PIN dec_extrinsic_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1880.39 3642.28 1880.69 ;
    END
  END dec_extrinsic_valid
  PIN dec_prior_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1889.91 3642.28 1890.21 ;
    END
  END dec_prior_data[0]
  PIN dec_prior_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1985.11 3642.28 1985.41 ;
    END
  END dec_prior_data[10]
  PIN dec_prior_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1994.63 3642.28 1994.93 ;
    END
  END dec_prior_data[11]
  PIN dec_prior_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 2004.15 3642.28 2004.45 ;
    END
  END dec_prior_data[12]
  PIN dec_prior_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 2013.67 3642.28 2013.97 ;
    END
  END dec_prior_data[13]
  PIN dec_prior_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 2023.19 3642.28 2023.49 ;
    END
  END dec_prior_data[14]
  PIN dec_prior_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 2032.71 3642.28 2033.01 ;
    END
  END dec_prior_data[15]
  PIN dec_prior_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 2042.23 3642.28 2042.53 ;
    END
  END dec_prior_data[16]
  PIN dec_prior_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 2051.75 3642.28 2052.05 ;
    END
  END dec_prior_data[17]
  PIN dec_prior_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 2061.27 3642.28 2061.57 ;
    END
  END dec_prior_data[18]
  PIN dec_prior_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 2070.79 3642.28 2071.09 ;
    END
  END dec_prior_data[19]
  PIN dec_prior_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1899.43 3642.28 1899.73 ;
    END
  END dec_prior_data[1]
  PIN dec_prior_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 2080.31 3642.28 2080.61 ;
    END
  END dec_prior_data[20]
  PIN dec_prior_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 2089.83 3642.28 2090.13 ;
    END
  END dec_prior_data[21]
  PIN dec_prior_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 2099.35 3642.28 2099.65 ;
    END
  END dec_prior_data[22]
  PIN dec_prior_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 2108.87 3642.28 2109.17 ;
    END
  END dec_prior_data[23]
  PIN dec_prior_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 2118.39 3642.28 2118.69 ;
    END
  END dec_prior_data[24]
  PIN dec_prior_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 2127.91 3642.28 2128.21 ;
    END
  END dec_prior_data[25]
  PIN dec_prior_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 2137.43 3642.28 2137.73 ;
    END
  END dec_prior_data[26]
  PIN dec_prior_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 2146.95 3642.28 2147.25 ;
    END
  END dec_prior_data[27]
  PIN dec_prior_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 2156.47 3642.28 2156.77 ;
    END
  END dec_prior_data[28]
  PIN dec_prior_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 2165.99 3642.28 2166.29 ;
    END
  END dec_prior_data[29]
  PIN dec_prior_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1908.95 3642.28 1909.25 ;
    END
  END dec_prior_data[2]
  PIN dec_prior_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 2175.51 3642.28 2175.81 ;
    END
  END dec_prior_data[30]
  PIN dec_prior_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 2185.03 3642.28 2185.33 ;
    END
  END dec_prior_data[31]
  PIN dec_prior_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1918.47 3642.28 1918.77 ;
    END
  END dec_prior_data[3]
  PIN dec_prior_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1927.99 3642.28 1928.29 ;
    END
  END dec_prior_data[4]
  PIN dec_prior_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1937.51 3642.28 1937.81 ;
    END
  END dec_prior_data[5]
  PIN dec_prior_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1947.03 3642.28 1947.33 ;
    END
  END dec_prior_data[6]
  PIN dec_prior_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1956.55 3642.28 1956.85 ;
    END
  END dec_prior_data[7]
  PIN dec_prior_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1966.07 3642.28 1966.37 ;
    END
  END dec_prior_data[8]
  PIN dec_prior_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 1975.59 3642.28 1975.89 ;
    END
  END dec_prior_data[9]
  PIN dec_prior_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 2194.55 3642.28 2194.85 ;
    END
  END dec_prior_ready
  PIN dec_prior_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3641.28 2204.07 3642.28 2204.37 ;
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
        RECT  3204.52 0 3204.66 1 ;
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
        RECT  2827.78 0 2827.92 1 ;
    END
  END s_axi_araddr[0]
  PIN s_axi_araddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2731.18 0 2731.32 1 ;
    END
  END s_axi_araddr[10]
  PIN s_axi_araddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2721.52 0 2721.66 1 ;
    END
  END s_axi_araddr[11]
  PIN s_axi_araddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2818.12 0 2818.26 1 ;
    END
  END s_axi_araddr[1]
  PIN s_axi_araddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2808.46 0 2808.6 1 ;
    END
  END s_axi_araddr[2]
  PIN s_axi_araddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2798.8 0 2798.94 1 ;
    END
  END s_axi_araddr[3]
  PIN s_axi_araddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2789.14 0 2789.28 1 ;
    END
  END s_axi_araddr[4]
  PIN s_axi_araddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2779.48 0 2779.62 1 ;
    END
  END s_axi_araddr[5]
  PIN s_axi_araddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2769.82 0 2769.96 1 ;
    END
  END s_axi_araddr[6]
  PIN s_axi_araddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2760.16 0 2760.3 1 ;
    END
  END s_axi_araddr[7]
  PIN s_axi_araddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2750.5 0 2750.64 1 ;
    END
  END s_axi_araddr[8]
  PIN s_axi_araddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2740.84 0 2740.98 1 ;
    END
  END s_axi_araddr[9]
  PIN s_axi_arready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2847.1 0 2847.24 1 ;
    END
  END s_axi_arready
  PIN s_axi_arvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2837.44 0 2837.58 1 ;
    END
  END s_axi_arvalid
  PIN s_axi_awaddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2286.82 0 2286.96 1 ;
    END
  END s_axi_awaddr[0]
  PIN s_axi_awaddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2190.22 0 2190.36 1 ;
    END
  END s_axi_awaddr[10]
  PIN s_axi_awaddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2180.56 0 2180.7 1 ;
    END
  END s_axi_awaddr[11]
  PIN s_axi_awaddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2277.16 0 2277.3 1 ;
    END
  END s_axi_awaddr[1]
  PIN s_axi_awaddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2267.5 0 2267.64 1 ;
    END
  END s_axi_awaddr[2]
  PIN s_axi_awaddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2257.84 0 2257.98 1 ;
    END
  END s_axi_awaddr[3]
  PIN s_axi_awaddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2248.18 0 2248.32 1 ;
    END
  END s_axi_awaddr[4]
  PIN s_axi_awaddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2238.52 0 2238.66 1 ;
    END
  END s_axi_awaddr[5]
  PIN s_axi_awaddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2228.86 0 2229 1 ;
    END
  END s_axi_awaddr[6]
  PIN s_axi_awaddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2219.2 0 2219.34 1 ;
    END
  END s_axi_awaddr[7]
  PIN s_axi_awaddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2209.54 0 2209.68 1 ;
    END
  END s_axi_awaddr[8]
  PIN s_axi_awaddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2199.88 0 2200.02 1 ;
    END
  END s_axi_awaddr[9]
  PIN s_axi_awready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2306.14 0 2306.28 1 ;
    END
  END s_axi_awready
  PIN s_axi_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2296.48 0 2296.62 1 ;
    END
  END s_axi_awvalid
  PIN s_axi_bready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2711.86 0 2712 1 ;
    END
  END s_axi_bready
  PIN s_axi_bresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2692.54 0 2692.68 1 ;
    END
  END s_axi_bresp[0]
  PIN s_axi_bresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2682.88 0 2683.02 1 ;
    END
  END s_axi_bresp[1]
  PIN s_axi_bvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2702.2 0 2702.34 1 ;
    END
  END s_axi_bvalid
  PIN s_axi_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3156.22 0 3156.36 1 ;
    END
  END s_axi_rdata[0]
  PIN s_axi_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3059.62 0 3059.76 1 ;
    END
  END s_axi_rdata[10]
  PIN s_axi_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3049.96 0 3050.1 1 ;
    END
  END s_axi_rdata[11]
  PIN s_axi_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3040.3 0 3040.44 1 ;
    END
  END s_axi_rdata[12]
  PIN s_axi_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3030.64 0 3030.78 1 ;
    END
  END s_axi_rdata[13]
  PIN s_axi_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3020.98 0 3021.12 1 ;
    END
  END s_axi_rdata[14]
  PIN s_axi_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3011.32 0 3011.46 1 ;
    END
  END s_axi_rdata[15]
  PIN s_axi_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3001.66 0 3001.8 1 ;
    END
  END s_axi_rdata[16]
  PIN s_axi_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2992 0 2992.14 1 ;
    END
  END s_axi_rdata[17]
  PIN s_axi_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2982.34 0 2982.48 1 ;
    END
  END s_axi_rdata[18]
  PIN s_axi_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2972.68 0 2972.82 1 ;
    END
  END s_axi_rdata[19]
  PIN s_axi_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3146.56 0 3146.7 1 ;
    END
  END s_axi_rdata[1]
  PIN s_axi_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2963.02 0 2963.16 1 ;
    END
  END s_axi_rdata[20]
  PIN s_axi_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2953.36 0 2953.5 1 ;
    END
  END s_axi_rdata[21]
  PIN s_axi_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2943.7 0 2943.84 1 ;
    END
  END s_axi_rdata[22]
  PIN s_axi_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2934.04 0 2934.18 1 ;
    END
  END s_axi_rdata[23]
  PIN s_axi_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2924.38 0 2924.52 1 ;
    END
  END s_axi_rdata[24]
  PIN s_axi_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2914.72 0 2914.86 1 ;
    END
  END s_axi_rdata[25]
  PIN s_axi_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2905.06 0 2905.2 1 ;
    END
  END s_axi_rdata[26]
  PIN s_axi_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2895.4 0 2895.54 1 ;
    END
  END s_axi_rdata[27]
  PIN s_axi_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2885.74 0 2885.88 1 ;
    END
  END s_axi_rdata[28]
  PIN s_axi_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2876.08 0 2876.22 1 ;
    END
  END s_axi_rdata[29]
  PIN s_axi_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3136.9 0 3137.04 1 ;
    END
  END s_axi_rdata[2]
  PIN s_axi_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2866.42 0 2866.56 1 ;
    END
  END s_axi_rdata[30]
  PIN s_axi_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2856.76 0 2856.9 1 ;
    END
  END s_axi_rdata[31]
  PIN s_axi_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3127.24 0 3127.38 1 ;
    END
  END s_axi_rdata[3]
  PIN s_axi_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3117.58 0 3117.72 1 ;
    END
  END s_axi_rdata[4]
  PIN s_axi_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3107.92 0 3108.06 1 ;
    END
  END s_axi_rdata[5]
  PIN s_axi_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3098.26 0 3098.4 1 ;
    END
  END s_axi_rdata[6]
  PIN s_axi_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3088.6 0 3088.74 1 ;
    END
  END s_axi_rdata[7]
  PIN s_axi_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3078.94 0 3079.08 1 ;
    END
  END s_axi_rdata[8]
  PIN s_axi_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3069.28 0 3069.42 1 ;
    END
  END s_axi_rdata[9]
  PIN s_axi_rready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3194.86 0 3195 1 ;
    END
  END s_axi_rready
  PIN s_axi_rresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3175.54 0 3175.68 1 ;
    END
  END s_axi_rresp[0]
  PIN s_axi_rresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3165.88 0 3166.02 1 ;
    END
  END s_axi_rresp[1]
  PIN s_axi_rvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3185.2 0 3185.34 1 ;
    END
  END s_axi_rvalid
  PIN s_axi_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2615.26 0 2615.4 1 ;
    END
  END s_axi_wdata[0]
  PIN s_axi_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2518.66 0 2518.8 1 ;
    END
  END s_axi_wdata[10]
  PIN s_axi_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2509 0 2509.14 1 ;
    END
  END s_axi_wdata[11]
  PIN s_axi_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2499.34 0 2499.48 1 ;
    END
  END s_axi_wdata[12]
  PIN s_axi_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2489.68 0 2489.82 1 ;
    END
  END s_axi_wdata[13]
  PIN s_axi_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2480.02 0 2480.16 1 ;
    END
  END s_axi_wdata[14]
  PIN s_axi_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2470.36 0 2470.5 1 ;
    END
  END s_axi_wdata[15]
  PIN s_axi_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2460.7 0 2460.84 1 ;
    END
  END s_axi_wdata[16]
  PIN s_axi_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2451.04 0 2451.18 1 ;
    END
  END s_axi_wdata[17]
  PIN s_axi_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2441.38 0 2441.52 1 ;
    END
  END s_axi_wdata[18]
  PIN s_axi_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2431.72 0 2431.86 1 ;
    END
  END s_axi_wdata[19]
  PIN s_axi_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2605.6 0 2605.74 1 ;
    END
  END s_axi_wdata[1]
  PIN s_axi_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2422.06 0 2422.2 1 ;
    END
  END s_axi_wdata[20]
  PIN s_axi_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2412.4 0 2412.54 1 ;
    END
  END s_axi_wdata[21]
  PIN s_axi_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2402.74 0 2402.88 1 ;
    END
  END s_axi_wdata[22]
  PIN s_axi_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2393.08 0 2393.22 1 ;
    END
  END s_axi_wdata[23]
  PIN s_axi_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2383.42 0 2383.56 1 ;
    END
  END s_axi_wdata[24]
  PIN s_axi_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2373.76 0 2373.9 1 ;
    END
  END s_axi_wdata[25]
  PIN s_axi_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2364.1 0 2364.24 1 ;
    END
  END s_axi_wdata[26]
  PIN s_axi_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2354.44 0 2354.58 1 ;
    END
  END s_axi_wdata[27]
  PIN s_axi_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2344.78 0 2344.92 1 ;
    END
  END s_axi_wdata[28]
  PIN s_axi_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2335.12 0 2335.26 1 ;
    END
  END s_axi_wdata[29]
  PIN s_axi_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2595.94 0 2596.08 1 ;
    END
  END s_axi_wdata[2]
  PIN s_axi_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2325.46 0 2325.6 1 ;
    END
  END s_axi_wdata[30]
  PIN s_axi_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2315.8 0 2315.94 1 ;
    END
  END s_axi_wdata[31]
  PIN s_axi_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2586.28 0 2586.42 1 ;
    END
  END s_axi_wdata[3]
  PIN s_axi_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2576.62 0 2576.76 1 ;
    END
  END s_axi_wdata[4]
  PIN s_axi_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2566.96 0 2567.1 1 ;
    END
  END s_axi_wdata[5]
  PIN s_axi_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2557.3 0 2557.44 1 ;
    END
  END s_axi_wdata[6]
  PIN s_axi_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2547.64 0 2547.78 1 ;
    END
  END s_axi_wdata[7]
  PIN s_axi_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2537.98 0 2538.12 1 ;
    END
  END s_axi_wdata[8]
  PIN s_axi_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2528.32 0 2528.46 1 ;
    END
  END s_axi_wdata[9]
  PIN s_axi_wready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2673.22 0 2673.36 1 ;
    END
  END s_axi_wready
  PIN s_axi_wstrb[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2653.9 0 2654.04 1 ;
    END
  END s_axi_wstrb[0]
  PIN s_axi_wstrb[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2644.24 0 2644.38 1 ;
    END
  END s_axi_wstrb[1]
  PIN s_axi_wstrb[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2634.58 0 2634.72 1 ;
    END
  END s_axi_wstrb[2]
  PIN s_axi_wstrb[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2624.92 0 2625.06 1 ;
    END
  END s_axi_wstrb[3]
  PIN s_axi_wvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2663.56 0 2663.7 1 ;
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
        RECT  3281.8 0 3281.94 1 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3272.14 0 3272.28 1 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3262.48 0 3262.62 1 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3252.82 0 3252.96 1 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3243.16 0 3243.3 1 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3233.5 0 3233.64 1 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3223.84 0 3223.98 1 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  3214.18 0 3214.32 1 ;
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
        RECT  10.12 2254.08 3632.16 2255.68 ;
        RECT  10.12 2226.88 3632.16 2228.48 ;
        RECT  10.12 2199.68 3632.16 2201.28 ;
        RECT  10.12 2172.48 3632.16 2174.08 ;
        RECT  10.12 2145.28 3632.16 2146.88 ;
        RECT  10.12 2118.08 3632.16 2119.68 ;
        RECT  10.12 2090.88 3632.16 2092.48 ;
        RECT  10.12 2063.68 3632.16 2065.28 ;
        RECT  10.12 2036.48 3632.16 2038.08 ;
        RECT  10.12 2009.28 3632.16 2010.88 ;
        RECT  10.12 1982.08 3632.16 1983.68 ;
        RECT  10.12 1954.88 3632.16 1956.48 ;
        RECT  10.12 1927.68 3632.16 1929.28 ;
        RECT  10.12 1900.48 3632.16 1902.08 ;
        RECT  10.12 1873.28 3632.16 1874.88 ;
        RECT  10.12 1846.08 3632.16 1847.68 ;
        RECT  10.12 1818.88 3632.16 1820.48 ;
        RECT  10.12 1791.68 3632.16 1793.28 ;
        RECT  10.12 1764.48 3632.16 1766.08 ;
        RECT  10.12 1737.28 3632.16 1738.88 ;
        RECT  10.12 1710.08 3632.16 1711.68 ;
        RECT  10.12 1682.88 3632.16 1684.48 ;
        RECT  10.12 1655.68 3632.16 1657.28 ;
        RECT  10.12 1628.48 3632.16 1630.08 ;
        RECT  10.12 1601.28 3632.16 1602.88 ;
        RECT  10.12 1574.08 3632.16 1575.68 ;
        RECT  10.12 1546.88 3632.16 1548.48 ;
        RECT  10.12 1519.68 3632.16 1521.28 ;
        RECT  10.12 1492.48 3632.16 1494.08 ;
        RECT  10.12 1465.28 3632.16 1466.88 ;
        RECT  10.12 1438.08 3632.16 1439.68 ;
        RECT  10.12 1410.88 3632.16 1412.48 ;
        RECT  10.12 1383.68 3632.16 1385.28 ;
        RECT  10.12 1356.48 3632.16 1358.08 ;
        RECT  10.12 1329.28 3632.16 1330.88 ;
        RECT  10.12 1302.08 3632.16 1303.68 ;
        RECT  10.12 1274.88 3632.16 1276.48 ;
        RECT  10.12 1247.68 3632.16 1249.28 ;
        RECT  10.12 1220.48 3632.16 1222.08 ;
        RECT  10.12 1193.28 3632.16 1194.88 ;
        RECT  10.12 1166.08 3632.16 1167.68 ;
        RECT  10.12 1138.88 3632.16 1140.48 ;
        RECT  10.12 1111.68 3632.16 1113.28 ;
        RECT  10.12 1084.48 3632.16 1086.08 ;
        RECT  10.12 1057.28 3632.16 1058.88 ;
        RECT  10.12 1030.08 3632.16 1031.68 ;
        RECT  10.12 1002.88 3632.16 1004.48 ;
        RECT  10.12 975.68 3632.16 977.28 ;
        RECT  10.12 948.48 3632.16 950.08 ;
        RECT  10.12 921.28 3632.16 922.88 ;
        RECT  10.12 894.08 3632.16 895.68 ;
        RECT  10.12 866.88 3632.16 868.48 ;
        RECT  10.12 839.68 3632.16 841.28 ;
        RECT  10.12 812.48 3632.16 814.08 ;
        RECT  10.12 785.28 3632.16 786.88 ;
        RECT  10.12 758.08 3632.16 759.68 ;
        RECT  10.12 730.88 3632.16 732.48 ;
        RECT  10.12 703.68 3632.16 705.28 ;
        RECT  10.12 676.48 3632.16 678.08 ;
        RECT  10.12 649.28 3632.16 650.88 ;
        RECT  10.12 622.08 3632.16 623.68 ;
        RECT  10.12 594.88 3632.16 596.48 ;
        RECT  10.12 567.68 3632.16 569.28 ;
        RECT  10.12 540.48 3632.16 542.08 ;
        RECT  10.12 513.28 3632.16 514.88 ;
        RECT  10.12 486.08 3632.16 487.68 ;
        RECT  10.12 458.88 3632.16 460.48 ;
        RECT  10.12 431.68 3632.16 433.28 ;
        RECT  10.12 404.48 3632.16 406.08 ;
        RECT  10.12 377.28 3632.16 378.88 ;
        RECT  10.12 350.08 3632.16 351.68 ;
        RECT  10.12 322.88 3632.16 324.48 ;
        RECT  10.12 295.68 3632.16 297.28 ;
        RECT  10.12 268.48 3632.16 270.08 ;
        RECT  10.12 241.28 3632.16 242.88 ;
        RECT  10.12 214.08 3632.16 215.68 ;
        RECT  10.12 186.88 3632.16 188.48 ;
        RECT  10.12 159.68 3632.16 161.28 ;
        RECT  10.12 132.48 3632.16 134.08 ;
        RECT  10.12 105.28 3632.16 106.88 ;
        RECT  10.12 78.08 3632.16 79.68 ;
        RECT  10.12 50.88 3632.16 52.48 ;
        RECT  10.12 23.68 3632.16 25.28 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  10.12 2240.48 3632.16 2242.08 ;
        RECT  10.12 2213.28 3632.16 2214.88 ;
        RECT  10.12 2186.08 3632.16 2187.68 ;
        RECT  10.12 2158.88 3632.16 2160.48 ;
        RECT  10.12 2131.68 3632.16 2133.28 ;
        RECT  10.12 2104.48 3632.16 2106.08 ;
        RECT  10.12 2077.28 3632.16 2078.88 ;
        RECT  10.12 2050.08 3632.16 2051.68 ;
        RECT  10.12 2022.88 3632.16 2024.48 ;
        RECT  10.12 1995.68 3632.16 1997.28 ;
        RECT  10.12 1968.48 3632.16 1970.08 ;
        RECT  10.12 1941.28 3632.16 1942.88 ;
        RECT  10.12 1914.08 3632.16 1915.68 ;
        RECT  10.12 1886.88 3632.16 1888.48 ;
        RECT  10.12 1859.68 3632.16 1861.28 ;
        RECT  10.12 1832.48 3632.16 1834.08 ;
        RECT  10.12 1805.28 3632.16 1806.88 ;
        RECT  10.12 1778.08 3632.16 1779.68 ;
        RECT  10.12 1750.88 3632.16 1752.48 ;
        RECT  10.12 1723.68 3632.16 1725.28 ;
        RECT  10.12 1696.48 3632.16 1698.08 ;
        RECT  10.12 1669.28 3632.16 1670.88 ;
        RECT  10.12 1642.08 3632.16 1643.68 ;
        RECT  10.12 1614.88 3632.16 1616.48 ;
        RECT  10.12 1587.68 3632.16 1589.28 ;
        RECT  10.12 1560.48 3632.16 1562.08 ;
        RECT  10.12 1533.28 3632.16 1534.88 ;
        RECT  10.12 1506.08 3632.16 1507.68 ;
        RECT  10.12 1478.88 3632.16 1480.48 ;
        RECT  10.12 1451.68 3632.16 1453.28 ;
        RECT  10.12 1424.48 3632.16 1426.08 ;
        RECT  10.12 1397.28 3632.16 1398.88 ;
        RECT  10.12 1370.08 3632.16 1371.68 ;
        RECT  10.12 1342.88 3632.16 1344.48 ;
        RECT  10.12 1315.68 3632.16 1317.28 ;
        RECT  10.12 1288.48 3632.16 1290.08 ;
        RECT  10.12 1261.28 3632.16 1262.88 ;
        RECT  10.12 1234.08 3632.16 1235.68 ;
        RECT  10.12 1206.88 3632.16 1208.48 ;
        RECT  10.12 1179.68 3632.16 1181.28 ;
        RECT  10.12 1152.48 3632.16 1154.08 ;
        RECT  10.12 1125.28 3632.16 1126.88 ;
        RECT  10.12 1098.08 3632.16 1099.68 ;
        RECT  10.12 1070.88 3632.16 1072.48 ;
        RECT  10.12 1043.68 3632.16 1045.28 ;
        RECT  10.12 1016.48 3632.16 1018.08 ;
        RECT  10.12 989.28 3632.16 990.88 ;
        RECT  10.12 962.08 3632.16 963.68 ;
        RECT  10.12 934.88 3632.16 936.48 ;
        RECT  10.12 907.68 3632.16 909.28 ;
        RECT  10.12 880.48 3632.16 882.08 ;
        RECT  10.12 853.28 3632.16 854.88 ;
        RECT  10.12 826.08 3632.16 827.68 ;
        RECT  10.12 798.88 3632.16 800.48 ;
        RECT  10.12 771.68 3632.16 773.28 ;
        RECT  10.12 744.48 3632.16 746.08 ;
        RECT  10.12 717.28 3632.16 718.88 ;
        RECT  10.12 690.08 3632.16 691.68 ;
        RECT  10.12 662.88 3632.16 664.48 ;
        RECT  10.12 635.68 3632.16 637.28 ;
        RECT  10.12 608.48 3632.16 610.08 ;
        RECT  10.12 581.28 3632.16 582.88 ;
        RECT  10.12 554.08 3632.16 555.68 ;
        RECT  10.12 526.88 3632.16 528.48 ;
        RECT  10.12 499.68 3632.16 501.28 ;
        RECT  10.12 472.48 3632.16 474.08 ;
        RECT  10.12 445.28 3632.16 446.88 ;
        RECT  10.12 418.08 3632.16 419.68 ;
        RECT  10.12 390.88 3632.16 392.48 ;
        RECT  10.12 363.68 3632.16 365.28 ;
        RECT  10.12 336.48 3632.16 338.08 ;
        RECT  10.12 309.28 3632.16 310.88 ;
        RECT  10.12 282.08 3632.16 283.68 ;
        RECT  10.12 254.88 3632.16 256.48 ;
        RECT  10.12 227.68 3632.16 229.28 ;
        RECT  10.12 200.48 3632.16 202.08 ;
        RECT  10.12 173.28 3632.16 174.88 ;
        RECT  10.12 146.08 3632.16 147.68 ;
        RECT  10.12 118.88 3632.16 120.48 ;
        RECT  10.12 91.68 3632.16 93.28 ;
        RECT  10.12 64.48 3632.16 66.08 ;
        RECT  10.12 37.28 3632.16 38.88 ;
    END
  END VDD
  OBS
    LAYER nwell ;
     RECT  0 0 3642.28 2266 ;
    LAYER pwell ;
     RECT  0 0 3642.28 2266 ;
    LAYER li1 ;
     RECT  0 0 3642.28 2266 ;
    LAYER met1 ;
     RECT  0 0 3642.28 2266 ;
    LAYER met2 ;
     RECT  0 0 3642.28 2266 ;
    LAYER met3 ;
     RECT  0 0 3642.28 2266 ;
    LAYER met4 ;
     RECT  0 0 3642.28 2266 ;
    LAYER met5 ;
     RECT  0 0 3642.28 2266 ;
  END
END wexford_dmd
END LIBRARY
