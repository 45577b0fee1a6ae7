VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tof_ranging
  FOREIGN tof_ranging 0 0 ;
  CLASS BLOCK ;
  SIZE 1909 BY 1272.66 ;
  PIN cfg_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 675.26 1909 675.46 ;
    END
  END cfg_clk
  PIN cfg_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 867.62 1909 867.82 ;
    END
  END cfg_rst_n
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 899.54 0.72 899.74 ;
    END
  END clk
  PIN reg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 849.14 1909 849.34 ;
    END
  END reg_ack
  PIN reg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 748.34 1909 748.54 ;
    END
  END reg_addr[0]
  PIN reg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 756.74 1909 756.94 ;
    END
  END reg_addr[1]
  PIN reg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 739.94 1909 740.14 ;
    END
  END reg_addr[2]
  PIN reg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 737.42 1909 737.62 ;
    END
  END reg_addr[3]
  PIN reg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 837.38 1909 837.58 ;
    END
  END reg_addr[4]
  PIN reg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 759.26 1909 759.46 ;
    END
  END reg_addr[5]
  PIN reg_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 765.98 1909 766.18 ;
    END
  END reg_addr[6]
  PIN reg_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 774.38 1909 774.58 ;
    END
  END reg_addr[7]
  PIN reg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 668.54 1909 668.74 ;
    END
  END reg_rdata[0]
  PIN reg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 665.18 1909 665.38 ;
    END
  END reg_rdata[10]
  PIN reg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 677.78 1909 677.98 ;
    END
  END reg_rdata[11]
  PIN reg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 718.94 1909 719.14 ;
    END
  END reg_rdata[12]
  PIN reg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 834.02 1909 834.22 ;
    END
  END reg_rdata[13]
  PIN reg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 804.62 1909 804.82 ;
    END
  END reg_rdata[14]
  PIN reg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 734.9 1909 735.1 ;
    END
  END reg_rdata[15]
  PIN reg_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 687.02 1909 687.22 ;
    END
  END reg_rdata[16]
  PIN reg_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 865.94 1909 866.14 ;
    END
  END reg_rdata[17]
  PIN reg_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 693.74 1909 693.94 ;
    END
  END reg_rdata[18]
  PIN reg_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 697.94 1909 698.14 ;
    END
  END reg_rdata[19]
  PIN reg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 683.66 1909 683.86 ;
    END
  END reg_rdata[1]
  PIN reg_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 805.46 1909 805.66 ;
    END
  END reg_rdata[20]
  PIN reg_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 839.06 1909 839.26 ;
    END
  END reg_rdata[21]
  PIN reg_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 702.14 1909 702.34 ;
    END
  END reg_rdata[22]
  PIN reg_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 678.62 1909 678.82 ;
    END
  END reg_rdata[23]
  PIN reg_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 798.74 1909 798.94 ;
    END
  END reg_rdata[24]
  PIN reg_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 863.42 1909 863.62 ;
    END
  END reg_rdata[25]
  PIN reg_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 786.14 1909 786.34 ;
    END
  END reg_rdata[26]
  PIN reg_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 835.7 1909 835.9 ;
    END
  END reg_rdata[27]
  PIN reg_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 778.58 1909 778.78 ;
    END
  END reg_rdata[28]
  PIN reg_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 684.5 1909 684.7 ;
    END
  END reg_rdata[29]
  PIN reg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 680.3 1909 680.5 ;
    END
  END reg_rdata[2]
  PIN reg_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 676.94 1909 677.14 ;
    END
  END reg_rdata[30]
  PIN reg_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 760.1 1909 760.3 ;
    END
  END reg_rdata[31]
  PIN reg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 709.7 1909 709.9 ;
    END
  END reg_rdata[3]
  PIN reg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 785.3 1909 785.5 ;
    END
  END reg_rdata[4]
  PIN reg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 814.7 1909 814.9 ;
    END
  END reg_rdata[5]
  PIN reg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 818.06 1909 818.26 ;
    END
  END reg_rdata[6]
  PIN reg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 832.34 1909 832.54 ;
    END
  END reg_rdata[7]
  PIN reg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 795.38 1909 795.58 ;
    END
  END reg_rdata[8]
  PIN reg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 776.06 1909 776.26 ;
    END
  END reg_rdata[9]
  PIN reg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 859.22 1909 859.42 ;
    END
  END reg_req
  PIN reg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 749.18 1909 749.38 ;
    END
  END reg_wdata[0]
  PIN reg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 763.46 1909 763.66 ;
    END
  END reg_wdata[10]
  PIN reg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 802.1 1909 802.3 ;
    END
  END reg_wdata[11]
  PIN reg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 740.78 1909 740.98 ;
    END
  END reg_wdata[12]
  PIN reg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 775.22 1909 775.42 ;
    END
  END reg_wdata[13]
  PIN reg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 807.98 1909 808.18 ;
    END
  END reg_wdata[14]
  PIN reg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 823.94 1909 824.14 ;
    END
  END reg_wdata[15]
  PIN reg_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 843.26 1909 843.46 ;
    END
  END reg_wdata[16]
  PIN reg_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 853.34 1909 853.54 ;
    END
  END reg_wdata[17]
  PIN reg_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 858.38 1909 858.58 ;
    END
  END reg_wdata[18]
  PIN reg_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 852.5 1909 852.7 ;
    END
  END reg_wdata[19]
  PIN reg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 741.62 1909 741.82 ;
    END
  END reg_wdata[1]
  PIN reg_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 854.18 1909 854.38 ;
    END
  END reg_wdata[20]
  PIN reg_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 828.98 1909 829.18 ;
    END
  END reg_wdata[21]
  PIN reg_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 819.74 1909 819.94 ;
    END
  END reg_wdata[22]
  PIN reg_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 827.3 1909 827.5 ;
    END
  END reg_wdata[23]
  PIN reg_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 800.42 1909 800.62 ;
    END
  END reg_wdata[24]
  PIN reg_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 810.5 1909 810.7 ;
    END
  END reg_wdata[25]
  PIN reg_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 794.54 1909 794.74 ;
    END
  END reg_wdata[26]
  PIN reg_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 797.9 1909 798.1 ;
    END
  END reg_wdata[27]
  PIN reg_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 815.54 1909 815.74 ;
    END
  END reg_wdata[28]
  PIN reg_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 834.86 1909 835.06 ;
    END
  END reg_wdata[29]
  PIN reg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 736.58 1909 736.78 ;
    END
  END reg_wdata[2]
  PIN reg_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 838.22 1909 838.42 ;
    END
  END reg_wdata[30]
  PIN reg_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 844.94 1909 845.14 ;
    END
  END reg_wdata[31]
  PIN reg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 848.3 1909 848.5 ;
    END
  END reg_wdata[3]
  PIN reg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 840.74 1909 840.94 ;
    END
  END reg_wdata[4]
  PIN reg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 857.54 1909 857.74 ;
    END
  END reg_wdata[5]
  PIN reg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 842.42 1909 842.62 ;
    END
  END reg_wdata[6]
  PIN reg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 855.86 1909 856.06 ;
    END
  END reg_wdata[7]
  PIN reg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 766.82 1909 767.02 ;
    END
  END reg_wdata[8]
  PIN reg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 828.14 1909 828.34 ;
    END
  END reg_wdata[9]
  PIN reg_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 755.9 1909 756.1 ;
    END
  END reg_write
  PIN res_amplitude[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 632.42 1909 632.62 ;
    END
  END res_amplitude[0]
  PIN res_amplitude[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 650.06 1909 650.26 ;
    END
  END res_amplitude[10]
  PIN res_amplitude[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 669.38 1909 669.58 ;
    END
  END res_amplitude[11]
  PIN res_amplitude[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 618.14 1909 618.34 ;
    END
  END res_amplitude[12]
  PIN res_amplitude[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 649.22 1909 649.42 ;
    END
  END res_amplitude[13]
  PIN res_amplitude[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 630.74 1909 630.94 ;
    END
  END res_amplitude[14]
  PIN res_amplitude[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 663.5 1909 663.7 ;
    END
  END res_amplitude[15]
  PIN res_amplitude[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 613.94 1909 614.14 ;
    END
  END res_amplitude[1]
  PIN res_amplitude[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 641.66 1909 641.86 ;
    END
  END res_amplitude[2]
  PIN res_amplitude[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 702.98 1909 703.18 ;
    END
  END res_amplitude[3]
  PIN res_amplitude[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 622.34 1909 622.54 ;
    END
  END res_amplitude[4]
  PIN res_amplitude[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 636.62 1909 636.82 ;
    END
  END res_amplitude[5]
  PIN res_amplitude[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 686.18 1909 686.38 ;
    END
  END res_amplitude[6]
  PIN res_amplitude[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 646.7 1909 646.9 ;
    END
  END res_amplitude[7]
  PIN res_amplitude[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 648.38 1909 648.58 ;
    END
  END res_amplitude[8]
  PIN res_amplitude[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 654.26 1909 654.46 ;
    END
  END res_amplitude[9]
  PIN res_delay[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 673.58 1909 673.78 ;
    END
  END res_delay[0]
  PIN res_delay[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 738.26 1909 738.46 ;
    END
  END res_delay[10]
  PIN res_delay[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 760.94 1909 761.14 ;
    END
  END res_delay[11]
  PIN res_delay[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 787.82 1909 788.02 ;
    END
  END res_delay[12]
  PIN res_delay[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 764.3 1909 764.5 ;
    END
  END res_delay[13]
  PIN res_delay[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 746.66 1909 746.86 ;
    END
  END res_delay[14]
  PIN res_delay[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 732.38 1909 732.58 ;
    END
  END res_delay[15]
  PIN res_delay[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 809.66 1909 809.86 ;
    END
  END res_delay[16]
  PIN res_delay[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 820.58 1909 820.78 ;
    END
  END res_delay[17]
  PIN res_delay[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 825.62 1909 825.82 ;
    END
  END res_delay[18]
  PIN res_delay[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 833.18 1909 833.38 ;
    END
  END res_delay[19]
  PIN res_delay[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 681.14 1909 681.34 ;
    END
  END res_delay[1]
  PIN res_delay[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 715.58 1909 715.78 ;
    END
  END res_delay[20]
  PIN res_delay[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 723.98 1909 724.18 ;
    END
  END res_delay[21]
  PIN res_delay[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 839.9 1909 840.1 ;
    END
  END res_delay[22]
  PIN res_delay[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 811.34 1909 811.54 ;
    END
  END res_delay[23]
  PIN res_delay[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 754.22 1909 754.42 ;
    END
  END res_delay[24]
  PIN res_delay[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 750.86 1909 751.06 ;
    END
  END res_delay[25]
  PIN res_delay[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 697.1 1909 697.3 ;
    END
  END res_delay[26]
  PIN res_delay[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 674.42 1909 674.62 ;
    END
  END res_delay[27]
  PIN res_delay[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 670.22 1909 670.42 ;
    END
  END res_delay[28]
  PIN res_delay[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 769.34 1909 769.54 ;
    END
  END res_delay[29]
  PIN res_delay[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 796.22 1909 796.42 ;
    END
  END res_delay[2]
  PIN res_delay[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 755.06 1909 755.26 ;
    END
  END res_delay[30]
  PIN res_delay[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 767.66 1909 767.86 ;
    END
  END res_delay[31]
  PIN res_delay[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 826.46 1909 826.66 ;
    END
  END res_delay[3]
  PIN res_delay[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 666.02 1909 666.22 ;
    END
  END res_delay[4]
  PIN res_delay[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 655.1 1909 655.3 ;
    END
  END res_delay[5]
  PIN res_delay[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 818.9 1909 819.1 ;
    END
  END res_delay[6]
  PIN res_delay[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 813.02 1909 813.22 ;
    END
  END res_delay[7]
  PIN res_delay[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 784.46 1909 784.66 ;
    END
  END res_delay[8]
  PIN res_delay[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 771.86 1909 772.06 ;
    END
  END res_delay[9]
  PIN res_in_range
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 723.14 1909 723.34 ;
    END
  END res_in_range
  PIN res_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 679.46 1909 679.66 ;
    END
  END res_ready
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1908.28 676.1 1909 676.3 ;
    END
  END res_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 852.5 0.72 852.7 ;
    END
  END rst_n
  PIN scan_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1591.58 0 1591.78 0.72 ;
    END
  END scan_enable
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1879.58 0 1879.78 0.72 ;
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
        RECT  1586.78 0 1586.98 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1587.74 0 1587.94 0.72 ;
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
        RECT  1581.02 0 1581.22 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1583.9 0 1584.1 0.72 ;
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
        RECT  1579.1 0 1579.3 0.72 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1584.86 0 1585.06 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1580.06 0 1580.26 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1582.94 0 1583.14 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1585.82 0 1586.02 0.72 ;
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
        RECT  1590.62 0 1590.82 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1589.66 0 1589.86 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1581.98 0 1582.18 0.72 ;
    END
  END scan_out[7]
  PIN smp_reference[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1049.9 0.72 1050.1 ;
    END
  END smp_reference[0]
  PIN smp_reference[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1071.74 0.72 1071.94 ;
    END
  END smp_reference[10]
  PIN smp_reference[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1067.54 0.72 1067.74 ;
    END
  END smp_reference[11]
  PIN smp_reference[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1062.5 0.72 1062.7 ;
    END
  END smp_reference[12]
  PIN smp_reference[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1101.98 0.72 1102.18 ;
    END
  END smp_reference[13]
  PIN smp_reference[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1069.22 0.72 1069.42 ;
    END
  END smp_reference[14]
  PIN smp_reference[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1076.78 0.72 1076.98 ;
    END
  END smp_reference[15]
  PIN smp_reference[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1060.82 0.72 1061.02 ;
    END
  END smp_reference[16]
  PIN smp_reference[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1092.74 0.72 1092.94 ;
    END
  END smp_reference[17]
  PIN smp_reference[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1063.34 0.72 1063.54 ;
    END
  END smp_reference[18]
  PIN smp_reference[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1049.06 0.72 1049.26 ;
    END
  END smp_reference[19]
  PIN smp_reference[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1088.54 0.72 1088.74 ;
    END
  END smp_reference[1]
  PIN smp_reference[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1061.66 0.72 1061.86 ;
    END
  END smp_reference[20]
  PIN smp_reference[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1070.9 0.72 1071.1 ;
    END
  END smp_reference[21]
  PIN smp_reference[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1095.26 0.72 1095.46 ;
    END
  END smp_reference[22]
  PIN smp_reference[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1047.38 0.72 1047.58 ;
    END
  END smp_reference[23]
  PIN smp_reference[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 183.02 0.72 183.22 ;
    END
  END smp_reference[24]
  PIN smp_reference[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 150.26 0.72 150.46 ;
    END
  END smp_reference[25]
  PIN smp_reference[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 154.46 0.72 154.66 ;
    END
  END smp_reference[26]
  PIN smp_reference[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 148.58 0.72 148.78 ;
    END
  END smp_reference[27]
  PIN smp_reference[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 149.42 0.72 149.62 ;
    END
  END smp_reference[28]
  PIN smp_reference[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 214.94 0.72 215.14 ;
    END
  END smp_reference[29]
  PIN smp_reference[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1113.74 0.72 1113.94 ;
    END
  END smp_reference[2]
  PIN smp_reference[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 217.46 0.72 217.66 ;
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
        RECT  0 172.1 0.72 172.3 ;
    END
  END smp_reference[32]
  PIN smp_reference[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 188.9 0.72 189.1 ;
    END
  END smp_reference[33]
  PIN smp_reference[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 163.7 0.72 163.9 ;
    END
  END smp_reference[34]
  PIN smp_reference[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 183.86 0.72 184.06 ;
    END
  END smp_reference[35]
  PIN smp_reference[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 171.26 0.72 171.46 ;
    END
  END smp_reference[36]
  PIN smp_reference[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 189.74 0.72 189.94 ;
    END
  END smp_reference[37]
  PIN smp_reference[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 162.86 0.72 163.06 ;
    END
  END smp_reference[38]
  PIN smp_reference[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 195.62 0.72 195.82 ;
    END
  END smp_reference[39]
  PIN smp_reference[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1080.14 0.72 1080.34 ;
    END
  END smp_reference[3]
  PIN smp_reference[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 167.06 0.72 167.26 ;
    END
  END smp_reference[40]
  PIN smp_reference[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 190.58 0.72 190.78 ;
    END
  END smp_reference[41]
  PIN smp_reference[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 203.18 0.72 203.38 ;
    END
  END smp_reference[42]
  PIN smp_reference[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 204.02 0.72 204.22 ;
    END
  END smp_reference[43]
  PIN smp_reference[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 172.94 0.72 173.14 ;
    END
  END smp_reference[44]
  PIN smp_reference[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 164.54 0.72 164.74 ;
    END
  END smp_reference[45]
  PIN smp_reference[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 202.34 0.72 202.54 ;
    END
  END smp_reference[46]
  PIN smp_reference[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 182.18 0.72 182.38 ;
    END
  END smp_reference[47]
  PIN smp_reference[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1116.26 0.72 1116.46 ;
    END
  END smp_reference[4]
  PIN smp_reference[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1070.06 0.72 1070.26 ;
    END
  END smp_reference[5]
  PIN smp_reference[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1117.1 0.72 1117.3 ;
    END
  END smp_reference[6]
  PIN smp_reference[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1105.34 0.72 1105.54 ;
    END
  END smp_reference[7]
  PIN smp_reference[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1048.22 0.72 1048.42 ;
    END
  END smp_reference[8]
  PIN smp_reference[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1068.38 0.72 1068.58 ;
    END
  END smp_reference[9]
  PIN smp_strobe
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 674.42 0.72 674.62 ;
    END
  END smp_strobe
  PIN smp_target[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 900.38 0.72 900.58 ;
    END
  END smp_target[0]
  PIN smp_target[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 901.22 0.72 901.42 ;
    END
  END smp_target[10]
  PIN smp_target[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 904.58 0.72 904.78 ;
    END
  END smp_target[11]
  PIN smp_target[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 870.98 0.72 871.18 ;
    END
  END smp_target[12]
  PIN smp_target[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 896.18 0.72 896.38 ;
    END
  END smp_target[13]
  PIN smp_target[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 891.14 0.72 891.34 ;
    END
  END smp_target[14]
  PIN smp_target[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 877.7 0.72 877.9 ;
    END
  END smp_target[15]
  PIN smp_target[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 891.98 0.72 892.18 ;
    END
  END smp_target[16]
  PIN smp_target[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 873.5 0.72 873.7 ;
    END
  END smp_target[17]
  PIN smp_target[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 855.86 0.72 856.06 ;
    END
  END smp_target[18]
  PIN smp_target[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 832.34 0.72 832.54 ;
    END
  END smp_target[19]
  PIN smp_target[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 905.42 0.72 905.62 ;
    END
  END smp_target[1]
  PIN smp_target[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 866.78 0.72 866.98 ;
    END
  END smp_target[20]
  PIN smp_target[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 883.58 0.72 883.78 ;
    END
  END smp_target[21]
  PIN smp_target[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 888.62 0.72 888.82 ;
    END
  END smp_target[22]
  PIN smp_target[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 909.62 0.72 909.82 ;
    END
  END smp_target[23]
  PIN smp_target[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 378.74 0.72 378.94 ;
    END
  END smp_target[24]
  PIN smp_target[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 390.5 0.72 390.7 ;
    END
  END smp_target[25]
  PIN smp_target[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 399.74 0.72 399.94 ;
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
        RECT  0 403.1 0.72 403.3 ;
    END
  END smp_target[28]
  PIN smp_target[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 403.94 0.72 404.14 ;
    END
  END smp_target[29]
  PIN smp_target[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 903.74 0.72 903.94 ;
    END
  END smp_target[2]
  PIN smp_target[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 404.78 0.72 404.98 ;
    END
  END smp_target[30]
  PIN smp_target[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 401.42 0.72 401.62 ;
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
        RECT  0 383.78 0.72 383.98 ;
    END
  END smp_target[33]
  PIN smp_target[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 388.82 0.72 389.02 ;
    END
  END smp_target[34]
  PIN smp_target[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 391.34 0.72 391.54 ;
    END
  END smp_target[35]
  PIN smp_target[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 439.22 0.72 439.42 ;
    END
  END smp_target[36]
  PIN smp_target[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 456.02 0.72 456.22 ;
    END
  END smp_target[37]
  PIN smp_target[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 480.38 0.72 480.58 ;
    END
  END smp_target[38]
  PIN smp_target[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 494.66 0.72 494.86 ;
    END
  END smp_target[39]
  PIN smp_target[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 907.94 0.72 908.14 ;
    END
  END smp_target[3]
  PIN smp_target[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 448.46 0.72 448.66 ;
    END
  END smp_target[40]
  PIN smp_target[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 486.26 0.72 486.46 ;
    END
  END smp_target[41]
  PIN smp_target[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 503.9 0.72 504.1 ;
    END
  END smp_target[42]
  PIN smp_target[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 497.18 0.72 497.38 ;
    END
  END smp_target[43]
  PIN smp_target[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 385.46 0.72 385.66 ;
    END
  END smp_target[44]
  PIN smp_target[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 400.58 0.72 400.78 ;
    END
  END smp_target[45]
  PIN smp_target[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 507.26 0.72 507.46 ;
    END
  END smp_target[46]
  PIN smp_target[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 405.62 0.72 405.82 ;
    END
  END smp_target[47]
  PIN smp_target[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 908.78 0.72 908.98 ;
    END
  END smp_target[4]
  PIN smp_target[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 907.1 0.72 907.3 ;
    END
  END smp_target[5]
  PIN smp_target[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 895.34 0.72 895.54 ;
    END
  END smp_target[6]
  PIN smp_target[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 902.9 0.72 903.1 ;
    END
  END smp_target[7]
  PIN smp_target[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 906.26 0.72 906.46 ;
    END
  END smp_target[8]
  PIN smp_target[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 902.06 0.72 902.26 ;
    END
  END smp_target[9]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  813.28 1106.91 816.88 1259.37 ;
        RECT  813.28 895.23 816.88 1062.81 ;
        RECT  813.28 207.27 816.88 367.29 ;
        RECT  813.28 10.71 816.88 163.17 ;
        RECT  1880.28 10.71 1883.88 1259.37 ;
        RECT  1816.28 10.71 1819.88 1259.37 ;
        RECT  1752.28 10.71 1755.88 1259.37 ;
        RECT  1688.28 10.71 1691.88 1259.37 ;
        RECT  1624.28 10.71 1627.88 1259.37 ;
        RECT  1560.28 11.12 1563.88 1258.96 ;
        RECT  1496.28 11.12 1499.88 1258.96 ;
        RECT  1432.28 11.12 1435.88 1258.96 ;
        RECT  1368.28 11.12 1371.88 1258.96 ;
        RECT  1304.28 11.12 1307.88 1258.96 ;
        RECT  1240.28 11.12 1243.88 1258.96 ;
        RECT  1176.28 11.12 1179.88 1258.96 ;
        RECT  1112.28 11.12 1115.88 1258.96 ;
        RECT  1048.28 11.12 1051.88 1258.96 ;
        RECT  984.28 11.12 987.88 1258.96 ;
        RECT  920.28 11.12 923.88 1258.96 ;
        RECT  856.28 11.12 859.88 1258.96 ;
        RECT  792.28 11.12 795.88 1258.96 ;
        RECT  728.28 11.12 731.88 1258.96 ;
        RECT  664.28 11.12 667.88 1258.96 ;
        RECT  600.28 11.12 603.88 1258.96 ;
        RECT  536.28 11.12 539.88 1258.96 ;
        RECT  472.28 11.12 475.88 1258.96 ;
        RECT  408.28 11.12 411.88 1258.96 ;
        RECT  344.28 11.12 347.88 1258.96 ;
        RECT  280.28 11.12 283.88 1258.96 ;
        RECT  216.28 11.12 219.88 1258.96 ;
        RECT  152.28 11.12 155.88 1258.96 ;
        RECT  88.28 11.12 91.88 1258.96 ;
        RECT  24.28 10.71 27.88 1259.37 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1848.28 11.12 1851.88 1258.96 ;
        RECT  1784.28 11.12 1787.88 1258.96 ;
        RECT  1720.28 11.12 1723.88 1258.96 ;
        RECT  1656.28 11.12 1659.88 1258.96 ;
        RECT  1592.28 11.12 1595.88 1258.96 ;
        RECT  1528.28 11.12 1531.88 1258.96 ;
        RECT  1464.28 11.12 1467.88 1258.96 ;
        RECT  1400.28 11.12 1403.88 1258.96 ;
        RECT  1336.28 11.12 1339.88 1258.96 ;
        RECT  1272.28 11.12 1275.88 1258.96 ;
        RECT  1208.28 11.12 1211.88 1258.96 ;
        RECT  1144.28 11.12 1147.88 1258.96 ;
        RECT  1080.28 11.12 1083.88 1258.96 ;
        RECT  1016.28 11.12 1019.88 1258.96 ;
        RECT  952.28 11.12 955.88 1258.96 ;
        RECT  888.28 11.12 891.88 1258.96 ;
        RECT  824.28 11.12 827.88 1258.96 ;
        RECT  760.28 11.12 763.88 1258.96 ;
        RECT  696.28 11.12 699.88 1258.96 ;
        RECT  632.28 11.12 635.88 1258.96 ;
        RECT  568.28 11.12 571.88 1258.96 ;
        RECT  504.28 11.12 507.88 1258.96 ;
        RECT  440.28 11.12 443.88 1258.96 ;
        RECT  376.28 11.12 379.88 1258.96 ;
        RECT  312.28 11.12 315.88 1258.96 ;
        RECT  248.28 11.12 251.88 1258.96 ;
        RECT  184.28 11.12 187.88 1258.96 ;
        RECT  120.28 11.12 123.88 1258.96 ;
        RECT  56.28 11.12 59.88 1258.96 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 1909 1259.37 ;
    LAYER Metal2 ;
     RECT  0 0 1909 1259.37 ;
    LAYER Metal3 ;
     RECT  0 0 1909 1259.37 ;
    LAYER Metal4 ;
     RECT  0 0 1909 1259.37 ;
    LAYER Metal5 ;
     RECT  0 0 1909 1259.37 ;
    LAYER TopMetal1 ;
     RECT  0 0 1909 1259.37 ;
  END
END tof_ranging
END LIBRARY
