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
        RECT  2010.96 691.22 2011.68 691.42 ;
    END
  END cfg_rst_n
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 981.86 0.72 982.06 ;
    END
  END clk
  PIN reg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 697.94 2011.68 698.14 ;
    END
  END reg_ack
  PIN reg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 868.46 2011.68 868.66 ;
    END
  END reg_addr[0]
  PIN reg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 869.3 2011.68 869.5 ;
    END
  END reg_addr[1]
  PIN reg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 870.14 2011.68 870.34 ;
    END
  END reg_addr[2]
  PIN reg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 870.98 2011.68 871.18 ;
    END
  END reg_addr[3]
  PIN reg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 850.82 2011.68 851.02 ;
    END
  END reg_addr[4]
  PIN reg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 844.1 2011.68 844.3 ;
    END
  END reg_addr[5]
  PIN reg_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 844.94 2011.68 845.14 ;
    END
  END reg_addr[6]
  PIN reg_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 847.46 2011.68 847.66 ;
    END
  END reg_addr[7]
  PIN reg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 903.74 2011.68 903.94 ;
    END
  END reg_rdata[0]
  PIN reg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 726.5 2011.68 726.7 ;
    END
  END reg_rdata[10]
  PIN reg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 718.1 2011.68 718.3 ;
    END
  END reg_rdata[11]
  PIN reg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 743.3 2011.68 743.5 ;
    END
  END reg_rdata[12]
  PIN reg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 702.14 2011.68 702.34 ;
    END
  END reg_rdata[13]
  PIN reg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 731.54 2011.68 731.74 ;
    END
  END reg_rdata[14]
  PIN reg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 765.98 2011.68 766.18 ;
    END
  END reg_rdata[15]
  PIN reg_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 741.62 2011.68 741.82 ;
    END
  END reg_rdata[16]
  PIN reg_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 764.3 2011.68 764.5 ;
    END
  END reg_rdata[17]
  PIN reg_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 899.54 2011.68 899.74 ;
    END
  END reg_rdata[18]
  PIN reg_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 765.14 2011.68 765.34 ;
    END
  END reg_rdata[19]
  PIN reg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 902.06 2011.68 902.26 ;
    END
  END reg_rdata[1]
  PIN reg_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 757.58 2011.68 757.78 ;
    END
  END reg_rdata[20]
  PIN reg_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 896.18 2011.68 896.38 ;
    END
  END reg_rdata[21]
  PIN reg_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 752.54 2011.68 752.74 ;
    END
  END reg_rdata[22]
  PIN reg_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 780.26 2011.68 780.46 ;
    END
  END reg_rdata[23]
  PIN reg_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 894.5 2011.68 894.7 ;
    END
  END reg_rdata[24]
  PIN reg_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 897.86 2011.68 898.06 ;
    END
  END reg_rdata[25]
  PIN reg_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 897.02 2011.68 897.22 ;
    END
  END reg_rdata[26]
  PIN reg_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 886.94 2011.68 887.14 ;
    END
  END reg_rdata[27]
  PIN reg_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 898.7 2011.68 898.9 ;
    END
  END reg_rdata[28]
  PIN reg_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 907.1 2011.68 907.3 ;
    END
  END reg_rdata[29]
  PIN reg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 893.66 2011.68 893.86 ;
    END
  END reg_rdata[2]
  PIN reg_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 907.94 2011.68 908.14 ;
    END
  END reg_rdata[30]
  PIN reg_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 906.26 2011.68 906.46 ;
    END
  END reg_rdata[31]
  PIN reg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 904.58 2011.68 904.78 ;
    END
  END reg_rdata[3]
  PIN reg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 837.38 2011.68 837.58 ;
    END
  END reg_rdata[4]
  PIN reg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 867.62 2011.68 867.82 ;
    END
  END reg_rdata[5]
  PIN reg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 815.54 2011.68 815.74 ;
    END
  END reg_rdata[6]
  PIN reg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 905.42 2011.68 905.62 ;
    END
  END reg_rdata[7]
  PIN reg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 739.94 2011.68 740.14 ;
    END
  END reg_rdata[8]
  PIN reg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 769.34 2011.68 769.54 ;
    END
  END reg_rdata[9]
  PIN reg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 701.3 2011.68 701.5 ;
    END
  END reg_req
  PIN reg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 866.78 2011.68 866.98 ;
    END
  END reg_wdata[0]
  PIN reg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 733.22 2011.68 733.42 ;
    END
  END reg_wdata[10]
  PIN reg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 775.22 2011.68 775.42 ;
    END
  END reg_wdata[11]
  PIN reg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 738.26 2011.68 738.46 ;
    END
  END reg_wdata[12]
  PIN reg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 768.5 2011.68 768.7 ;
    END
  END reg_wdata[13]
  PIN reg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 712.22 2011.68 712.42 ;
    END
  END reg_wdata[14]
  PIN reg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 872.66 2011.68 872.86 ;
    END
  END reg_wdata[15]
  PIN reg_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 809.66 2011.68 809.86 ;
    END
  END reg_wdata[16]
  PIN reg_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 777.74 2011.68 777.94 ;
    END
  END reg_wdata[17]
  PIN reg_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 772.7 2011.68 772.9 ;
    END
  END reg_wdata[18]
  PIN reg_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 771.86 2011.68 772.06 ;
    END
  END reg_wdata[19]
  PIN reg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 865.1 2011.68 865.3 ;
    END
  END reg_wdata[1]
  PIN reg_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 831.5 2011.68 831.7 ;
    END
  END reg_wdata[20]
  PIN reg_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 834.02 2011.68 834.22 ;
    END
  END reg_wdata[21]
  PIN reg_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 776.9 2011.68 777.1 ;
    END
  END reg_wdata[22]
  PIN reg_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 834.86 2011.68 835.06 ;
    END
  END reg_wdata[23]
  PIN reg_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 881.9 2011.68 882.1 ;
    END
  END reg_wdata[24]
  PIN reg_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 864.26 2011.68 864.46 ;
    END
  END reg_wdata[25]
  PIN reg_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 886.1 2011.68 886.3 ;
    END
  END reg_wdata[26]
  PIN reg_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 884.42 2011.68 884.62 ;
    END
  END reg_wdata[27]
  PIN reg_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 885.26 2011.68 885.46 ;
    END
  END reg_wdata[28]
  PIN reg_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 879.38 2011.68 879.58 ;
    END
  END reg_wdata[29]
  PIN reg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 888.62 2011.68 888.82 ;
    END
  END reg_wdata[2]
  PIN reg_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 858.38 2011.68 858.58 ;
    END
  END reg_wdata[30]
  PIN reg_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 876.86 2011.68 877.06 ;
    END
  END reg_wdata[31]
  PIN reg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 876.02 2011.68 876.22 ;
    END
  END reg_wdata[3]
  PIN reg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 871.82 2011.68 872.02 ;
    END
  END reg_wdata[4]
  PIN reg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 816.38 2011.68 816.58 ;
    END
  END reg_wdata[5]
  PIN reg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 770.18 2011.68 770.38 ;
    END
  END reg_wdata[6]
  PIN reg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 759.26 2011.68 759.46 ;
    END
  END reg_wdata[7]
  PIN reg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 745.82 2011.68 746.02 ;
    END
  END reg_wdata[8]
  PIN reg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 773.54 2011.68 773.74 ;
    END
  END reg_wdata[9]
  PIN reg_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 855.86 2011.68 856.06 ;
    END
  END reg_write
  PIN res_amplitude[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 739.1 2011.68 739.3 ;
    END
  END res_amplitude[0]
  PIN res_amplitude[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 729.02 2011.68 729.22 ;
    END
  END res_amplitude[10]
  PIN res_amplitude[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 744.14 2011.68 744.34 ;
    END
  END res_amplitude[11]
  PIN res_amplitude[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 716.42 2011.68 716.62 ;
    END
  END res_amplitude[12]
  PIN res_amplitude[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 719.78 2011.68 719.98 ;
    END
  END res_amplitude[13]
  PIN res_amplitude[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 746.66 2011.68 746.86 ;
    END
  END res_amplitude[14]
  PIN res_amplitude[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 715.58 2011.68 715.78 ;
    END
  END res_amplitude[15]
  PIN res_amplitude[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 713.9 2011.68 714.1 ;
    END
  END res_amplitude[1]
  PIN res_amplitude[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 718.94 2011.68 719.14 ;
    END
  END res_amplitude[2]
  PIN res_amplitude[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 751.7 2011.68 751.9 ;
    END
  END res_amplitude[3]
  PIN res_amplitude[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 721.46 2011.68 721.66 ;
    END
  END res_amplitude[4]
  PIN res_amplitude[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 736.58 2011.68 736.78 ;
    END
  END res_amplitude[5]
  PIN res_amplitude[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 737.42 2011.68 737.62 ;
    END
  END res_amplitude[6]
  PIN res_amplitude[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 717.26 2011.68 717.46 ;
    END
  END res_amplitude[7]
  PIN res_amplitude[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 727.34 2011.68 727.54 ;
    END
  END res_amplitude[8]
  PIN res_amplitude[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 735.74 2011.68 735.94 ;
    END
  END res_amplitude[9]
  PIN res_delay[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 725.66 2011.68 725.86 ;
    END
  END res_delay[0]
  PIN res_delay[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 754.22 2011.68 754.42 ;
    END
  END res_delay[10]
  PIN res_delay[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 753.38 2011.68 753.58 ;
    END
  END res_delay[11]
  PIN res_delay[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 776.06 2011.68 776.26 ;
    END
  END res_delay[12]
  PIN res_delay[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 784.46 2011.68 784.66 ;
    END
  END res_delay[13]
  PIN res_delay[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 783.62 2011.68 783.82 ;
    END
  END res_delay[14]
  PIN res_delay[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 793.7 2011.68 793.9 ;
    END
  END res_delay[15]
  PIN res_delay[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 778.58 2011.68 778.78 ;
    END
  END res_delay[16]
  PIN res_delay[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 760.94 2011.68 761.14 ;
    END
  END res_delay[17]
  PIN res_delay[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 763.46 2011.68 763.66 ;
    END
  END res_delay[18]
  PIN res_delay[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 774.38 2011.68 774.58 ;
    END
  END res_delay[19]
  PIN res_delay[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 734.9 2011.68 735.1 ;
    END
  END res_delay[1]
  PIN res_delay[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 786.98 2011.68 787.18 ;
    END
  END res_delay[20]
  PIN res_delay[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 748.34 2011.68 748.54 ;
    END
  END res_delay[21]
  PIN res_delay[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 761.78 2011.68 761.98 ;
    END
  END res_delay[22]
  PIN res_delay[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 755.9 2011.68 756.1 ;
    END
  END res_delay[23]
  PIN res_delay[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 771.02 2011.68 771.22 ;
    END
  END res_delay[24]
  PIN res_delay[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 779.42 2011.68 779.62 ;
    END
  END res_delay[25]
  PIN res_delay[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 747.5 2011.68 747.7 ;
    END
  END res_delay[26]
  PIN res_delay[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 750.02 2011.68 750.22 ;
    END
  END res_delay[27]
  PIN res_delay[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 760.1 2011.68 760.3 ;
    END
  END res_delay[28]
  PIN res_delay[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 724.82 2011.68 725.02 ;
    END
  END res_delay[29]
  PIN res_delay[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 744.98 2011.68 745.18 ;
    END
  END res_delay[2]
  PIN res_delay[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 758.42 2011.68 758.62 ;
    END
  END res_delay[30]
  PIN res_delay[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 762.62 2011.68 762.82 ;
    END
  END res_delay[31]
  PIN res_delay[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 749.18 2011.68 749.38 ;
    END
  END res_delay[3]
  PIN res_delay[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 794.54 2011.68 794.74 ;
    END
  END res_delay[4]
  PIN res_delay[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 767.66 2011.68 767.86 ;
    END
  END res_delay[5]
  PIN res_delay[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 728.18 2011.68 728.38 ;
    END
  END res_delay[6]
  PIN res_delay[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 756.74 2011.68 756.94 ;
    END
  END res_delay[7]
  PIN res_delay[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 730.7 2011.68 730.9 ;
    END
  END res_delay[8]
  PIN res_delay[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 766.82 2011.68 767.02 ;
    END
  END res_delay[9]
  PIN res_in_range
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 755.06 2011.68 755.26 ;
    END
  END res_in_range
  PIN res_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 750.86 2011.68 751.06 ;
    END
  END res_ready
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2010.96 729.86 2011.68 730.06 ;
    END
  END res_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 655.1 0.72 655.3 ;
    END
  END rst_n
  PIN scan_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1587.74 0 1587.94 0.72 ;
    END
  END scan_enable
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1800.86 0 1801.06 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1586.78 0 1586.98 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1576.22 0 1576.42 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1581.98 0 1582.18 0.72 ;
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
        RECT  1585.82 0 1586.02 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1673.18 0 1673.38 0.72 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1582.94 0 1583.14 0.72 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1588.7 0 1588.9 0.72 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1581.02 0 1581.22 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1579.1 0 1579.3 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1583.9 0 1584.1 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1580.06 0 1580.26 0.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1578.14 0 1578.34 0.72 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1764.38 0 1764.58 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1645.34 0 1645.54 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1584.86 0 1585.06 0.72 ;
    END
  END scan_out[7]
  PIN smp_reference[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1163.3 0.72 1163.5 ;
    END
  END smp_reference[0]
  PIN smp_reference[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1135.58 0.72 1135.78 ;
    END
  END smp_reference[10]
  PIN smp_reference[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1136.42 0.72 1136.62 ;
    END
  END smp_reference[11]
  PIN smp_reference[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1133.9 0.72 1134.1 ;
    END
  END smp_reference[12]
  PIN smp_reference[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1131.38 0.72 1131.58 ;
    END
  END smp_reference[13]
  PIN smp_reference[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1133.06 0.72 1133.26 ;
    END
  END smp_reference[14]
  PIN smp_reference[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1155.74 0.72 1155.94 ;
    END
  END smp_reference[15]
  PIN smp_reference[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1143.98 0.72 1144.18 ;
    END
  END smp_reference[16]
  PIN smp_reference[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1168.34 0.72 1168.54 ;
    END
  END smp_reference[17]
  PIN smp_reference[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1154.06 0.72 1154.26 ;
    END
  END smp_reference[18]
  PIN smp_reference[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1157.42 0.72 1157.62 ;
    END
  END smp_reference[19]
  PIN smp_reference[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1149.02 0.72 1149.22 ;
    END
  END smp_reference[1]
  PIN smp_reference[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1174.22 0.72 1174.42 ;
    END
  END smp_reference[20]
  PIN smp_reference[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1145.66 0.72 1145.86 ;
    END
  END smp_reference[21]
  PIN smp_reference[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1147.34 0.72 1147.54 ;
    END
  END smp_reference[22]
  PIN smp_reference[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1152.38 0.72 1152.58 ;
    END
  END smp_reference[23]
  PIN smp_reference[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 163.7 0.72 163.9 ;
    END
  END smp_reference[24]
  PIN smp_reference[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 172.94 0.72 173.14 ;
    END
  END smp_reference[25]
  PIN smp_reference[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 200.66 0.72 200.86 ;
    END
  END smp_reference[26]
  PIN smp_reference[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 193.94 0.72 194.14 ;
    END
  END smp_reference[27]
  PIN smp_reference[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 156.14 0.72 156.34 ;
    END
  END smp_reference[28]
  PIN smp_reference[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 189.74 0.72 189.94 ;
    END
  END smp_reference[29]
  PIN smp_reference[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1156.58 0.72 1156.78 ;
    END
  END smp_reference[2]
  PIN smp_reference[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 182.18 0.72 182.38 ;
    END
  END smp_reference[30]
  PIN smp_reference[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 218.3 0.72 218.5 ;
    END
  END smp_reference[31]
  PIN smp_reference[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 199.82 0.72 200.02 ;
    END
  END smp_reference[32]
  PIN smp_reference[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 201.5 0.72 201.7 ;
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
        RECT  0 184.7 0.72 184.9 ;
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
        RECT  0 183.86 0.72 184.06 ;
    END
  END smp_reference[38]
  PIN smp_reference[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 165.38 0.72 165.58 ;
    END
  END smp_reference[39]
  PIN smp_reference[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1141.46 0.72 1141.66 ;
    END
  END smp_reference[3]
  PIN smp_reference[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 172.1 0.72 172.3 ;
    END
  END smp_reference[40]
  PIN smp_reference[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 191.42 0.72 191.62 ;
    END
  END smp_reference[41]
  PIN smp_reference[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 181.34 0.72 181.54 ;
    END
  END smp_reference[42]
  PIN smp_reference[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 183.02 0.72 183.22 ;
    END
  END smp_reference[43]
  PIN smp_reference[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 171.26 0.72 171.46 ;
    END
  END smp_reference[44]
  PIN smp_reference[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 198.98 0.72 199.18 ;
    END
  END smp_reference[45]
  PIN smp_reference[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 167.06 0.72 167.26 ;
    END
  END smp_reference[46]
  PIN smp_reference[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 190.58 0.72 190.78 ;
    END
  END smp_reference[47]
  PIN smp_reference[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1134.74 0.72 1134.94 ;
    END
  END smp_reference[4]
  PIN smp_reference[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1132.22 0.72 1132.42 ;
    END
  END smp_reference[5]
  PIN smp_reference[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1170.02 0.72 1170.22 ;
    END
  END smp_reference[6]
  PIN smp_reference[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1177.58 0.72 1177.78 ;
    END
  END smp_reference[7]
  PIN smp_reference[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1144.82 0.72 1145.02 ;
    END
  END smp_reference[8]
  PIN smp_reference[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1139.78 0.72 1139.98 ;
    END
  END smp_reference[9]
  PIN smp_strobe
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 910.46 0.72 910.66 ;
    END
  END smp_strobe
  PIN smp_target[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 936.5 0.72 936.7 ;
    END
  END smp_target[0]
  PIN smp_target[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 928.94 0.72 929.14 ;
    END
  END smp_target[10]
  PIN smp_target[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 956.66 0.72 956.86 ;
    END
  END smp_target[11]
  PIN smp_target[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 937.34 0.72 937.54 ;
    END
  END smp_target[12]
  PIN smp_target[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 766.82 0.72 767.02 ;
    END
  END smp_target[13]
  PIN smp_target[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 944.9 0.72 945.1 ;
    END
  END smp_target[14]
  PIN smp_target[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 743.3 0.72 743.5 ;
    END
  END smp_target[15]
  PIN smp_target[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 946.58 0.72 946.78 ;
    END
  END smp_target[16]
  PIN smp_target[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 957.5 0.72 957.7 ;
    END
  END smp_target[17]
  PIN smp_target[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 949.94 0.72 950.14 ;
    END
  END smp_target[18]
  PIN smp_target[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 906.26 0.72 906.46 ;
    END
  END smp_target[19]
  PIN smp_target[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 928.1 0.72 928.3 ;
    END
  END smp_target[1]
  PIN smp_target[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 918.02 0.72 918.22 ;
    END
  END smp_target[20]
  PIN smp_target[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 953.3 0.72 953.5 ;
    END
  END smp_target[21]
  PIN smp_target[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 935.66 0.72 935.86 ;
    END
  END smp_target[22]
  PIN smp_target[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 966.74 0.72 966.94 ;
    END
  END smp_target[23]
  PIN smp_target[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 384.62 0.72 384.82 ;
    END
  END smp_target[24]
  PIN smp_target[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 379.58 0.72 379.78 ;
    END
  END smp_target[25]
  PIN smp_target[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 393.86 0.72 394.06 ;
    END
  END smp_target[26]
  PIN smp_target[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 402.26 0.72 402.46 ;
    END
  END smp_target[27]
  PIN smp_target[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 408.14 0.72 408.34 ;
    END
  END smp_target[28]
  PIN smp_target[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 415.7 0.72 415.9 ;
    END
  END smp_target[29]
  PIN smp_target[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 918.86 0.72 919.06 ;
    END
  END smp_target[2]
  PIN smp_target[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 420.74 0.72 420.94 ;
    END
  END smp_target[30]
  PIN smp_target[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 427.46 0.72 427.66 ;
    END
  END smp_target[31]
  PIN smp_target[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 387.98 0.72 388.18 ;
    END
  END smp_target[32]
  PIN smp_target[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 381.26 0.72 381.46 ;
    END
  END smp_target[33]
  PIN smp_target[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 372.02 0.72 372.22 ;
    END
  END smp_target[34]
  PIN smp_target[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 421.58 0.72 421.78 ;
    END
  END smp_target[35]
  PIN smp_target[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 477.86 0.72 478.06 ;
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
        RECT  0 376.22 0.72 376.42 ;
    END
  END smp_target[38]
  PIN smp_target[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 451.82 0.72 452.02 ;
    END
  END smp_target[39]
  PIN smp_target[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 909.62 0.72 909.82 ;
    END
  END smp_target[3]
  PIN smp_target[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 546.74 0.72 546.94 ;
    END
  END smp_target[40]
  PIN smp_target[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 551.78 0.72 551.98 ;
    END
  END smp_target[41]
  PIN smp_target[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 401.42 0.72 401.62 ;
    END
  END smp_target[42]
  PIN smp_target[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 416.54 0.72 416.74 ;
    END
  END smp_target[43]
  PIN smp_target[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 557.66 0.72 557.86 ;
    END
  END smp_target[44]
  PIN smp_target[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 529.1 0.72 529.3 ;
    END
  END smp_target[45]
  PIN smp_target[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 391.34 0.72 391.54 ;
    END
  END smp_target[46]
  PIN smp_target[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 375.38 0.72 375.58 ;
    END
  END smp_target[47]
  PIN smp_target[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 945.74 0.72 945.94 ;
    END
  END smp_target[4]
  PIN smp_target[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 950.78 0.72 950.98 ;
    END
  END smp_target[5]
  PIN smp_target[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 955.82 0.72 956.02 ;
    END
  END smp_target[6]
  PIN smp_target[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 962.54 0.72 962.74 ;
    END
  END smp_target[7]
  PIN smp_target[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 942.38 0.72 942.58 ;
    END
  END smp_target[8]
  PIN smp_target[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 933.14 0.72 933.34 ;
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
