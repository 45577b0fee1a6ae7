VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tof_ranging
  FOREIGN tof_ranging 0 0 ;
  CLASS BLOCK ;
  SIZE 2011.68 BY 1341.9 ;
  PIN cfg_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 673.58 2011.68 673.78 ;
    END
  END cfg_clk
  PIN cfg_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 751.7 2011.68 751.9 ;
    END
  END cfg_rst_n
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 981.02 0.72 981.22 ;
    END
  END clk
  PIN reg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 742.46 2011.68 742.66 ;
    END
  END reg_ack
  PIN reg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 833.18 2011.68 833.38 ;
    END
  END reg_addr[0]
  PIN reg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 836.54 2011.68 836.74 ;
    END
  END reg_addr[1]
  PIN reg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 839.9 2011.68 840.1 ;
    END
  END reg_addr[2]
  PIN reg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 840.74 2011.68 840.94 ;
    END
  END reg_addr[3]
  PIN reg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 868.46 2011.68 868.66 ;
    END
  END reg_addr[4]
  PIN reg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 869.3 2011.68 869.5 ;
    END
  END reg_addr[5]
  PIN reg_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 884.42 2011.68 884.62 ;
    END
  END reg_addr[6]
  PIN reg_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 878.54 2011.68 878.74 ;
    END
  END reg_addr[7]
  PIN reg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 849.14 2011.68 849.34 ;
    END
  END reg_rdata[0]
  PIN reg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 734.06 2011.68 734.26 ;
    END
  END reg_rdata[10]
  PIN reg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 745.82 2011.68 746.02 ;
    END
  END reg_rdata[11]
  PIN reg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 731.54 2011.68 731.74 ;
    END
  END reg_rdata[12]
  PIN reg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 875.18 2011.68 875.38 ;
    END
  END reg_rdata[13]
  PIN reg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 852.5 2011.68 852.7 ;
    END
  END reg_rdata[14]
  PIN reg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 784.46 2011.68 784.66 ;
    END
  END reg_rdata[15]
  PIN reg_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 728.18 2011.68 728.38 ;
    END
  END reg_rdata[16]
  PIN reg_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 744.98 2011.68 745.18 ;
    END
  END reg_rdata[17]
  PIN reg_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 781.1 2011.68 781.3 ;
    END
  END reg_rdata[18]
  PIN reg_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 740.78 2011.68 740.98 ;
    END
  END reg_rdata[19]
  PIN reg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 889.46 2011.68 889.66 ;
    END
  END reg_rdata[1]
  PIN reg_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 741.62 2011.68 741.82 ;
    END
  END reg_rdata[20]
  PIN reg_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 897.86 2011.68 898.06 ;
    END
  END reg_rdata[21]
  PIN reg_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 798.74 2011.68 798.94 ;
    END
  END reg_rdata[22]
  PIN reg_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 821.42 2011.68 821.62 ;
    END
  END reg_rdata[23]
  PIN reg_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 859.22 2011.68 859.42 ;
    END
  END reg_rdata[24]
  PIN reg_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 870.98 2011.68 871.18 ;
    END
  END reg_rdata[25]
  PIN reg_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 813.02 2011.68 813.22 ;
    END
  END reg_rdata[26]
  PIN reg_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 865.1 2011.68 865.3 ;
    END
  END reg_rdata[27]
  PIN reg_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 888.62 2011.68 888.82 ;
    END
  END reg_rdata[28]
  PIN reg_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 890.3 2011.68 890.5 ;
    END
  END reg_rdata[29]
  PIN reg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 847.46 2011.68 847.66 ;
    END
  END reg_rdata[2]
  PIN reg_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 826.46 2011.68 826.66 ;
    END
  END reg_rdata[30]
  PIN reg_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 887.78 2011.68 887.98 ;
    END
  END reg_rdata[31]
  PIN reg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 858.38 2011.68 858.58 ;
    END
  END reg_rdata[3]
  PIN reg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 883.58 2011.68 883.78 ;
    END
  END reg_rdata[4]
  PIN reg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 923.9 2011.68 924.1 ;
    END
  END reg_rdata[5]
  PIN reg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 885.26 2011.68 885.46 ;
    END
  END reg_rdata[6]
  PIN reg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 921.38 2011.68 921.58 ;
    END
  END reg_rdata[7]
  PIN reg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 733.22 2011.68 733.42 ;
    END
  END reg_rdata[8]
  PIN reg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 924.74 2011.68 924.94 ;
    END
  END reg_rdata[9]
  PIN reg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 743.3 2011.68 743.5 ;
    END
  END reg_req
  PIN reg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 823.94 2011.68 824.14 ;
    END
  END reg_wdata[0]
  PIN reg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 758.42 2011.68 758.62 ;
    END
  END reg_wdata[10]
  PIN reg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 839.06 2011.68 839.26 ;
    END
  END reg_wdata[11]
  PIN reg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 746.66 2011.68 746.86 ;
    END
  END reg_wdata[12]
  PIN reg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 797.06 2011.68 797.26 ;
    END
  END reg_wdata[13]
  PIN reg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 750.86 2011.68 751.06 ;
    END
  END reg_wdata[14]
  PIN reg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 815.54 2011.68 815.74 ;
    END
  END reg_wdata[15]
  PIN reg_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 772.7 2011.68 772.9 ;
    END
  END reg_wdata[16]
  PIN reg_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 808.82 2011.68 809.02 ;
    END
  END reg_wdata[17]
  PIN reg_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 763.46 2011.68 763.66 ;
    END
  END reg_wdata[18]
  PIN reg_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 753.38 2011.68 753.58 ;
    END
  END reg_wdata[19]
  PIN reg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 870.14 2011.68 870.34 ;
    END
  END reg_wdata[1]
  PIN reg_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 756.74 2011.68 756.94 ;
    END
  END reg_wdata[20]
  PIN reg_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 748.34 2011.68 748.54 ;
    END
  END reg_wdata[21]
  PIN reg_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 750.02 2011.68 750.22 ;
    END
  END reg_wdata[22]
  PIN reg_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 807.14 2011.68 807.34 ;
    END
  END reg_wdata[23]
  PIN reg_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 851.66 2011.68 851.86 ;
    END
  END reg_wdata[24]
  PIN reg_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 831.5 2011.68 831.7 ;
    END
  END reg_wdata[25]
  PIN reg_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 857.54 2011.68 857.74 ;
    END
  END reg_wdata[26]
  PIN reg_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 874.34 2011.68 874.54 ;
    END
  END reg_wdata[27]
  PIN reg_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 876.02 2011.68 876.22 ;
    END
  END reg_wdata[28]
  PIN reg_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 880.22 2011.68 880.42 ;
    END
  END reg_wdata[29]
  PIN reg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 879.38 2011.68 879.58 ;
    END
  END reg_wdata[2]
  PIN reg_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 876.86 2011.68 877.06 ;
    END
  END reg_wdata[30]
  PIN reg_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 877.7 2011.68 877.9 ;
    END
  END reg_wdata[31]
  PIN reg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 882.74 2011.68 882.94 ;
    END
  END reg_wdata[3]
  PIN reg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 872.66 2011.68 872.86 ;
    END
  END reg_wdata[4]
  PIN reg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 881.9 2011.68 882.1 ;
    END
  END reg_wdata[5]
  PIN reg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 754.22 2011.68 754.42 ;
    END
  END reg_wdata[6]
  PIN reg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 881.06 2011.68 881.26 ;
    END
  END reg_wdata[7]
  PIN reg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 850.82 2011.68 851.02 ;
    END
  END reg_wdata[8]
  PIN reg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 853.34 2011.68 853.54 ;
    END
  END reg_wdata[9]
  PIN reg_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 871.82 2011.68 872.02 ;
    END
  END reg_write
  PIN res_amplitude[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 713.06 2011.68 713.26 ;
    END
  END res_amplitude[0]
  PIN res_amplitude[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 710.54 2011.68 710.74 ;
    END
  END res_amplitude[10]
  PIN res_amplitude[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 708.86 2011.68 709.06 ;
    END
  END res_amplitude[11]
  PIN res_amplitude[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 707.18 2011.68 707.38 ;
    END
  END res_amplitude[12]
  PIN res_amplitude[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 724.82 2011.68 725.02 ;
    END
  END res_amplitude[13]
  PIN res_amplitude[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 721.46 2011.68 721.66 ;
    END
  END res_amplitude[14]
  PIN res_amplitude[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 717.26 2011.68 717.46 ;
    END
  END res_amplitude[15]
  PIN res_amplitude[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 708.02 2011.68 708.22 ;
    END
  END res_amplitude[1]
  PIN res_amplitude[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 729.86 2011.68 730.06 ;
    END
  END res_amplitude[2]
  PIN res_amplitude[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 712.22 2011.68 712.42 ;
    END
  END res_amplitude[3]
  PIN res_amplitude[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 719.78 2011.68 719.98 ;
    END
  END res_amplitude[4]
  PIN res_amplitude[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 726.5 2011.68 726.7 ;
    END
  END res_amplitude[5]
  PIN res_amplitude[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 732.38 2011.68 732.58 ;
    END
  END res_amplitude[6]
  PIN res_amplitude[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 730.7 2011.68 730.9 ;
    END
  END res_amplitude[7]
  PIN res_amplitude[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 735.74 2011.68 735.94 ;
    END
  END res_amplitude[8]
  PIN res_amplitude[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 711.38 2011.68 711.58 ;
    END
  END res_amplitude[9]
  PIN res_delay[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 906.26 2011.68 906.46 ;
    END
  END res_delay[0]
  PIN res_delay[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 787.82 2011.68 788.02 ;
    END
  END res_delay[10]
  PIN res_delay[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 738.26 2011.68 738.46 ;
    END
  END res_delay[11]
  PIN res_delay[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 789.5 2011.68 789.7 ;
    END
  END res_delay[12]
  PIN res_delay[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 755.06 2011.68 755.26 ;
    END
  END res_delay[13]
  PIN res_delay[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 893.66 2011.68 893.86 ;
    END
  END res_delay[14]
  PIN res_delay[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 849.98 2011.68 850.18 ;
    END
  END res_delay[15]
  PIN res_delay[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 716.42 2011.68 716.62 ;
    END
  END res_delay[16]
  PIN res_delay[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 828.14 2011.68 828.34 ;
    END
  END res_delay[17]
  PIN res_delay[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 725.66 2011.68 725.86 ;
    END
  END res_delay[18]
  PIN res_delay[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 723.98 2011.68 724.18 ;
    END
  END res_delay[19]
  PIN res_delay[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 886.94 2011.68 887.14 ;
    END
  END res_delay[1]
  PIN res_delay[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 764.3 2011.68 764.5 ;
    END
  END res_delay[20]
  PIN res_delay[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 718.1 2011.68 718.3 ;
    END
  END res_delay[21]
  PIN res_delay[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 775.22 2011.68 775.42 ;
    END
  END res_delay[22]
  PIN res_delay[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 739.94 2011.68 740.14 ;
    END
  END res_delay[23]
  PIN res_delay[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 736.58 2011.68 736.78 ;
    END
  END res_delay[24]
  PIN res_delay[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 729.02 2011.68 729.22 ;
    END
  END res_delay[25]
  PIN res_delay[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 727.34 2011.68 727.54 ;
    END
  END res_delay[26]
  PIN res_delay[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 747.5 2011.68 747.7 ;
    END
  END res_delay[27]
  PIN res_delay[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 718.94 2011.68 719.14 ;
    END
  END res_delay[28]
  PIN res_delay[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 841.58 2011.68 841.78 ;
    END
  END res_delay[29]
  PIN res_delay[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 898.7 2011.68 898.9 ;
    END
  END res_delay[2]
  PIN res_delay[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 891.14 2011.68 891.34 ;
    END
  END res_delay[30]
  PIN res_delay[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 873.5 2011.68 873.7 ;
    END
  END res_delay[31]
  PIN res_delay[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 912.98 2011.68 913.18 ;
    END
  END res_delay[3]
  PIN res_delay[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 752.54 2011.68 752.74 ;
    END
  END res_delay[4]
  PIN res_delay[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 834.86 2011.68 835.06 ;
    END
  END res_delay[5]
  PIN res_delay[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 917.18 2011.68 917.38 ;
    END
  END res_delay[6]
  PIN res_delay[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 755.9 2011.68 756.1 ;
    END
  END res_delay[7]
  PIN res_delay[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 749.18 2011.68 749.38 ;
    END
  END res_delay[8]
  PIN res_delay[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 757.58 2011.68 757.78 ;
    END
  END res_delay[9]
  PIN res_in_range
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 865.94 2011.68 866.14 ;
    END
  END res_in_range
  PIN res_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 864.26 2011.68 864.46 ;
    END
  END res_ready
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 860.06 2011.68 860.26 ;
    END
  END res_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 660.14 0.72 660.34 ;
    END
  END rst_n
  PIN scan_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1590.62 0 1590.82 0.72 ;
    END
  END scan_enable
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1724.06 0 1724.26 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1588.7 0 1588.9 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1581.98 0 1582.18 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1586.78 0 1586.98 0.72 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1577.18 0 1577.38 0.72 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1587.74 0 1587.94 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1580.06 0 1580.26 0.72 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1576.22 0 1576.42 0.72 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1589.66 0 1589.86 0.72 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1583.9 0 1584.1 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1618.46 0 1618.66 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1578.14 0 1578.34 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1582.94 0 1583.14 0.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1584.86 0 1585.06 0.72 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1581.02 0 1581.22 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1585.82 0 1586.02 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1579.1 0 1579.3 0.72 ;
    END
  END scan_out[7]
  PIN smp_reference[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1164.98 0.72 1165.18 ;
    END
  END smp_reference[0]
  PIN smp_reference[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1134.74 0.72 1134.94 ;
    END
  END smp_reference[10]
  PIN smp_reference[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1143.14 0.72 1143.34 ;
    END
  END smp_reference[11]
  PIN smp_reference[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1135.58 0.72 1135.78 ;
    END
  END smp_reference[12]
  PIN smp_reference[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1142.3 0.72 1142.5 ;
    END
  END smp_reference[13]
  PIN smp_reference[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1132.22 0.72 1132.42 ;
    END
  END smp_reference[14]
  PIN smp_reference[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1133.9 0.72 1134.1 ;
    END
  END smp_reference[15]
  PIN smp_reference[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1174.22 0.72 1174.42 ;
    END
  END smp_reference[16]
  PIN smp_reference[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1164.14 0.72 1164.34 ;
    END
  END smp_reference[17]
  PIN smp_reference[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1144.82 0.72 1145.02 ;
    END
  END smp_reference[18]
  PIN smp_reference[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1159.94 0.72 1160.14 ;
    END
  END smp_reference[19]
  PIN smp_reference[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1157.42 0.72 1157.62 ;
    END
  END smp_reference[1]
  PIN smp_reference[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1151.54 0.72 1151.74 ;
    END
  END smp_reference[20]
  PIN smp_reference[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1154.9 0.72 1155.1 ;
    END
  END smp_reference[21]
  PIN smp_reference[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1148.18 0.72 1148.38 ;
    END
  END smp_reference[22]
  PIN smp_reference[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1145.66 0.72 1145.86 ;
    END
  END smp_reference[23]
  PIN smp_reference[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 173.78 0.72 173.98 ;
    END
  END smp_reference[24]
  PIN smp_reference[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 180.5 0.72 180.7 ;
    END
  END smp_reference[25]
  PIN smp_reference[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 172.94 0.72 173.14 ;
    END
  END smp_reference[26]
  PIN smp_reference[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 198.14 0.72 198.34 ;
    END
  END smp_reference[27]
  PIN smp_reference[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 215.78 0.72 215.98 ;
    END
  END smp_reference[28]
  PIN smp_reference[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 218.3 0.72 218.5 ;
    END
  END smp_reference[29]
  PIN smp_reference[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1150.7 0.72 1150.9 ;
    END
  END smp_reference[2]
  PIN smp_reference[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 216.62 0.72 216.82 ;
    END
  END smp_reference[30]
  PIN smp_reference[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 217.46 0.72 217.66 ;
    END
  END smp_reference[31]
  PIN smp_reference[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 172.1 0.72 172.3 ;
    END
  END smp_reference[32]
  PIN smp_reference[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 198.98 0.72 199.18 ;
    END
  END smp_reference[33]
  PIN smp_reference[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 202.34 0.72 202.54 ;
    END
  END smp_reference[34]
  PIN smp_reference[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 187.22 0.72 187.42 ;
    END
  END smp_reference[35]
  PIN smp_reference[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 188.9 0.72 189.1 ;
    END
  END smp_reference[36]
  PIN smp_reference[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 179.66 0.72 179.86 ;
    END
  END smp_reference[37]
  PIN smp_reference[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 192.26 0.72 192.46 ;
    END
  END smp_reference[38]
  PIN smp_reference[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 203.18 0.72 203.38 ;
    END
  END smp_reference[39]
  PIN smp_reference[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1136.42 0.72 1136.62 ;
    END
  END smp_reference[3]
  PIN smp_reference[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 162.02 0.72 162.22 ;
    END
  END smp_reference[40]
  PIN smp_reference[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 169.58 0.72 169.78 ;
    END
  END smp_reference[41]
  PIN smp_reference[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 193.1 0.72 193.3 ;
    END
  END smp_reference[42]
  PIN smp_reference[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 175.46 0.72 175.66 ;
    END
  END smp_reference[43]
  PIN smp_reference[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 188.06 0.72 188.26 ;
    END
  END smp_reference[44]
  PIN smp_reference[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 170.42 0.72 170.62 ;
    END
  END smp_reference[45]
  PIN smp_reference[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 185.54 0.72 185.74 ;
    END
  END smp_reference[46]
  PIN smp_reference[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 177.98 0.72 178.18 ;
    END
  END smp_reference[47]
  PIN smp_reference[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1143.98 0.72 1144.18 ;
    END
  END smp_reference[4]
  PIN smp_reference[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1133.06 0.72 1133.26 ;
    END
  END smp_reference[5]
  PIN smp_reference[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1172.54 0.72 1172.74 ;
    END
  END smp_reference[6]
  PIN smp_reference[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1180.1 0.72 1180.3 ;
    END
  END smp_reference[7]
  PIN smp_reference[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1138.94 0.72 1139.14 ;
    END
  END smp_reference[8]
  PIN smp_reference[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1141.46 0.72 1141.66 ;
    END
  END smp_reference[9]
  PIN smp_strobe
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 897.02 0.72 897.22 ;
    END
  END smp_strobe
  PIN smp_target[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 930.62 0.72 930.82 ;
    END
  END smp_target[0]
  PIN smp_target[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 948.26 0.72 948.46 ;
    END
  END smp_target[10]
  PIN smp_target[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 816.38 0.72 816.58 ;
    END
  END smp_target[11]
  PIN smp_target[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 942.38 0.72 942.58 ;
    END
  END smp_target[12]
  PIN smp_target[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 719.78 0.72 719.98 ;
    END
  END smp_target[13]
  PIN smp_target[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 981.86 0.72 982.06 ;
    END
  END smp_target[14]
  PIN smp_target[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 724.82 0.72 725.02 ;
    END
  END smp_target[15]
  PIN smp_target[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 954.14 0.72 954.34 ;
    END
  END smp_target[16]
  PIN smp_target[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 933.98 0.72 934.18 ;
    END
  END smp_target[17]
  PIN smp_target[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 967.58 0.72 967.78 ;
    END
  END smp_target[18]
  PIN smp_target[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 960.02 0.72 960.22 ;
    END
  END smp_target[19]
  PIN smp_target[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 921.38 0.72 921.58 ;
    END
  END smp_target[1]
  PIN smp_target[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 964.22 0.72 964.42 ;
    END
  END smp_target[20]
  PIN smp_target[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 952.46 0.72 952.66 ;
    END
  END smp_target[21]
  PIN smp_target[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 939.86 0.72 940.06 ;
    END
  END smp_target[22]
  PIN smp_target[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 936.5 0.72 936.7 ;
    END
  END smp_target[23]
  PIN smp_target[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 386.3 0.72 386.5 ;
    END
  END smp_target[24]
  PIN smp_target[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 399.74 0.72 399.94 ;
    END
  END smp_target[25]
  PIN smp_target[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 408.14 0.72 408.34 ;
    END
  END smp_target[26]
  PIN smp_target[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 416.54 0.72 416.74 ;
    END
  END smp_target[27]
  PIN smp_target[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 422.42 0.72 422.62 ;
    END
  END smp_target[28]
  PIN smp_target[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 429.14 0.72 429.34 ;
    END
  END smp_target[29]
  PIN smp_target[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 914.66 0.72 914.86 ;
    END
  END smp_target[2]
  PIN smp_target[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 437.54 0.72 437.74 ;
    END
  END smp_target[30]
  PIN smp_target[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 445.1 0.72 445.3 ;
    END
  END smp_target[31]
  PIN smp_target[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 436.7 0.72 436.9 ;
    END
  END smp_target[32]
  PIN smp_target[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 442.58 0.72 442.78 ;
    END
  END smp_target[33]
  PIN smp_target[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 448.46 0.72 448.66 ;
    END
  END smp_target[34]
  PIN smp_target[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 424.94 0.72 425.14 ;
    END
  END smp_target[35]
  PIN smp_target[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 400.58 0.72 400.78 ;
    END
  END smp_target[36]
  PIN smp_target[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 382.1 0.72 382.3 ;
    END
  END smp_target[37]
  PIN smp_target[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 523.22 0.72 523.42 ;
    END
  END smp_target[38]
  PIN smp_target[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 498.86 0.72 499.06 ;
    END
  END smp_target[39]
  PIN smp_target[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 907.1 0.72 907.3 ;
    END
  END smp_target[3]
  PIN smp_target[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 539.18 0.72 539.38 ;
    END
  END smp_target[40]
  PIN smp_target[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 498.02 0.72 498.22 ;
    END
  END smp_target[41]
  PIN smp_target[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 506.42 0.72 506.62 ;
    END
  END smp_target[42]
  PIN smp_target[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 526.58 0.72 526.78 ;
    END
  END smp_target[43]
  PIN smp_target[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 475.34 0.72 475.54 ;
    END
  END smp_target[44]
  PIN smp_target[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 492.14 0.72 492.34 ;
    END
  END smp_target[45]
  PIN smp_target[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 407.3 0.72 407.5 ;
    END
  END smp_target[46]
  PIN smp_target[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 410.66 0.72 410.86 ;
    END
  END smp_target[47]
  PIN smp_target[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 953.3 0.72 953.5 ;
    END
  END smp_target[4]
  PIN smp_target[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 941.54 0.72 941.74 ;
    END
  END smp_target[5]
  PIN smp_target[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 959.18 0.72 959.38 ;
    END
  END smp_target[6]
  PIN smp_target[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 966.74 0.72 966.94 ;
    END
  END smp_target[7]
  PIN smp_target[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 949.1 0.72 949.3 ;
    END
  END smp_target[8]
  PIN smp_target[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 897.86 0.72 898.06 ;
    END
  END smp_target[9]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  813.28 1174.95 816.88 1330.78 ;
        RECT  813.28 970.83 816.88 1130.85 ;
        RECT  813.28 207.27 816.88 367.29 ;
        RECT  813.28 10.71 816.88 163.17 ;
        RECT  1944.28 10.71 1947.88 1330.78 ;
        RECT  1880.28 10.71 1883.88 1330.78 ;
        RECT  1816.28 10.71 1819.88 1330.78 ;
        RECT  1752.28 10.71 1755.88 1330.78 ;
        RECT  1688.28 10.71 1691.88 1330.78 ;
        RECT  1624.28 10.71 1627.88 1330.78 ;
        RECT  1560.28 11.12 1563.88 1330.78 ;
        RECT  1496.28 11.12 1499.88 1330.78 ;
        RECT  1432.28 11.12 1435.88 1330.78 ;
        RECT  1368.28 11.12 1371.88 1330.78 ;
        RECT  1304.28 11.12 1307.88 1330.78 ;
        RECT  1240.28 11.12 1243.88 1330.78 ;
        RECT  1176.28 11.12 1179.88 1330.78 ;
        RECT  1112.28 11.12 1115.88 1330.78 ;
        RECT  1048.28 11.12 1051.88 1330.78 ;
        RECT  984.28 11.12 987.88 1330.78 ;
        RECT  920.28 11.12 923.88 1330.78 ;
        RECT  856.28 11.12 859.88 1330.78 ;
        RECT  792.28 11.12 795.88 1330.78 ;
        RECT  728.28 11.12 731.88 1330.78 ;
        RECT  664.28 11.12 667.88 1330.78 ;
        RECT  600.28 11.12 603.88 1330.78 ;
        RECT  536.28 11.12 539.88 1330.78 ;
        RECT  472.28 11.12 475.88 1330.78 ;
        RECT  408.28 11.12 411.88 1330.78 ;
        RECT  344.28 11.12 347.88 1330.78 ;
        RECT  280.28 11.12 283.88 1330.78 ;
        RECT  216.28 11.12 219.88 1330.78 ;
        RECT  152.28 11.12 155.88 1330.78 ;
        RECT  88.28 11.12 91.88 1330.78 ;
        RECT  24.28 10.71 27.88 1330.78 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1976.28 11.12 1979.88 1331.19 ;
        RECT  1912.28 11.12 1915.88 1331.19 ;
        RECT  1848.28 11.12 1851.88 1331.19 ;
        RECT  1784.28 11.12 1787.88 1331.19 ;
        RECT  1720.28 11.12 1723.88 1331.19 ;
        RECT  1656.28 11.12 1659.88 1331.19 ;
        RECT  1592.28 11.12 1595.88 1331.19 ;
        RECT  1528.28 11.12 1531.88 1330.78 ;
        RECT  1464.28 11.12 1467.88 1330.78 ;
        RECT  1400.28 11.12 1403.88 1330.78 ;
        RECT  1336.28 11.12 1339.88 1330.78 ;
        RECT  1272.28 11.12 1275.88 1330.78 ;
        RECT  1208.28 11.12 1211.88 1330.78 ;
        RECT  1144.28 11.12 1147.88 1330.78 ;
        RECT  1080.28 11.12 1083.88 1330.78 ;
        RECT  1016.28 11.12 1019.88 1330.78 ;
        RECT  952.28 11.12 955.88 1330.78 ;
        RECT  888.28 11.12 891.88 1330.78 ;
        RECT  824.28 11.12 827.88 1331.19 ;
        RECT  760.28 11.12 763.88 1330.78 ;
        RECT  696.28 11.12 699.88 1330.78 ;
        RECT  632.28 11.12 635.88 1330.78 ;
        RECT  568.28 11.12 571.88 1330.78 ;
        RECT  504.28 11.12 507.88 1330.78 ;
        RECT  440.28 11.12 443.88 1330.78 ;
        RECT  376.28 11.12 379.88 1330.78 ;
        RECT  312.28 11.12 315.88 1330.78 ;
        RECT  248.28 11.12 251.88 1330.78 ;
        RECT  184.28 11.12 187.88 1330.78 ;
        RECT  120.28 11.12 123.88 1330.78 ;
        RECT  56.28 11.12 59.88 1331.19 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 2011.68 1331.19 ;
    LAYER Metal2 ;
     RECT  0 0 2011.68 1331.19 ;
    LAYER Metal3 ;
     RECT  0 0 2011.68 1331.19 ;
    LAYER Metal4 ;
     RECT  0 0 2011.68 1331.19 ;
    LAYER Metal5 ;
     RECT  0 0 2011.68 1331.19 ;
    LAYER TopMetal1 ;
     RECT  0 0 2011.68 1331.19 ;
  END
END tof_ranging
END LIBRARY
