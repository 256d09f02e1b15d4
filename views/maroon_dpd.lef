VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO maroon_dpd
  FOREIGN maroon_dpd 0 0 ;
  CLASS BLOCK ;
  SIZE 2178 BY 1452 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 679.51 1 679.81 ;
    END
  END core_clk
  PIN ctrl_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1089.44 1451 1089.58 1452 ;
    END
  END ctrl_clk
  PIN dac_i[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 986.19 2178 986.49 ;
    END
  END dac_i[0]
  PIN dac_i[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 904.59 2178 904.89 ;
    END
  END dac_i[10]
  PIN dac_i[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 896.43 2178 896.73 ;
    END
  END dac_i[11]
  PIN dac_i[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 888.27 2178 888.57 ;
    END
  END dac_i[12]
  PIN dac_i[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 880.11 2178 880.41 ;
    END
  END dac_i[13]
  PIN dac_i[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 978.03 2178 978.33 ;
    END
  END dac_i[1]
  PIN dac_i[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 969.87 2178 970.17 ;
    END
  END dac_i[2]
  PIN dac_i[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 961.71 2178 962.01 ;
    END
  END dac_i[3]
  PIN dac_i[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 953.55 2178 953.85 ;
    END
  END dac_i[4]
  PIN dac_i[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 945.39 2178 945.69 ;
    END
  END dac_i[5]
  PIN dac_i[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 937.23 2178 937.53 ;
    END
  END dac_i[6]
  PIN dac_i[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 929.07 2178 929.37 ;
    END
  END dac_i[7]
  PIN dac_i[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 920.91 2178 921.21 ;
    END
  END dac_i[8]
  PIN dac_i[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 912.75 2178 913.05 ;
    END
  END dac_i[9]
  PIN dac_q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 871.95 2178 872.25 ;
    END
  END dac_q[0]
  PIN dac_q[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 790.35 2178 790.65 ;
    END
  END dac_q[10]
  PIN dac_q[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 782.19 2178 782.49 ;
    END
  END dac_q[11]
  PIN dac_q[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 774.03 2178 774.33 ;
    END
  END dac_q[12]
  PIN dac_q[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 765.87 2178 766.17 ;
    END
  END dac_q[13]
  PIN dac_q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 863.79 2178 864.09 ;
    END
  END dac_q[1]
  PIN dac_q[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 855.63 2178 855.93 ;
    END
  END dac_q[2]
  PIN dac_q[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 847.47 2178 847.77 ;
    END
  END dac_q[3]
  PIN dac_q[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 839.31 2178 839.61 ;
    END
  END dac_q[4]
  PIN dac_q[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 831.15 2178 831.45 ;
    END
  END dac_q[5]
  PIN dac_q[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 822.99 2178 823.29 ;
    END
  END dac_q[6]
  PIN dac_q[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 814.83 2178 815.13 ;
    END
  END dac_q[7]
  PIN dac_q[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 806.67 2178 806.97 ;
    END
  END dac_q[8]
  PIN dac_q[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 798.51 2178 798.81 ;
    END
  END dac_q[9]
  PIN dac_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 757.71 2178 758.01 ;
    END
  END dac_valid
  PIN ens0_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1003.87 1 1004.17 ;
    END
  END ens0_i[0]
  PIN ens0_i[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 942.67 1 942.97 ;
    END
  END ens0_i[10]
  PIN ens0_i[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 936.55 1 936.85 ;
    END
  END ens0_i[11]
  PIN ens0_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 997.75 1 998.05 ;
    END
  END ens0_i[1]
  PIN ens0_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 991.63 1 991.93 ;
    END
  END ens0_i[2]
  PIN ens0_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 985.51 1 985.81 ;
    END
  END ens0_i[3]
  PIN ens0_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 979.39 1 979.69 ;
    END
  END ens0_i[4]
  PIN ens0_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 973.27 1 973.57 ;
    END
  END ens0_i[5]
  PIN ens0_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 967.15 1 967.45 ;
    END
  END ens0_i[6]
  PIN ens0_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 961.03 1 961.33 ;
    END
  END ens0_i[7]
  PIN ens0_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 954.91 1 955.21 ;
    END
  END ens0_i[8]
  PIN ens0_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 948.79 1 949.09 ;
    END
  END ens0_i[9]
  PIN ens0_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 930.43 1 930.73 ;
    END
  END ens0_q[0]
  PIN ens0_q[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 869.23 1 869.53 ;
    END
  END ens0_q[10]
  PIN ens0_q[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 863.11 1 863.41 ;
    END
  END ens0_q[11]
  PIN ens0_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 924.31 1 924.61 ;
    END
  END ens0_q[1]
  PIN ens0_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 918.19 1 918.49 ;
    END
  END ens0_q[2]
  PIN ens0_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 912.07 1 912.37 ;
    END
  END ens0_q[3]
  PIN ens0_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 905.95 1 906.25 ;
    END
  END ens0_q[4]
  PIN ens0_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 899.83 1 900.13 ;
    END
  END ens0_q[5]
  PIN ens0_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 893.71 1 894.01 ;
    END
  END ens0_q[6]
  PIN ens0_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 887.59 1 887.89 ;
    END
  END ens0_q[7]
  PIN ens0_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 881.47 1 881.77 ;
    END
  END ens0_q[8]
  PIN ens0_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 875.35 1 875.65 ;
    END
  END ens0_q[9]
  PIN ens0_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 856.99 1 857.29 ;
    END
  END ens0_ready
  PIN ens0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 850.87 1 851.17 ;
    END
  END ens0_valid
  PIN ens1_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 844.75 1 845.05 ;
    END
  END ens1_i[0]
  PIN ens1_i[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 783.55 1 783.85 ;
    END
  END ens1_i[10]
  PIN ens1_i[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 777.43 1 777.73 ;
    END
  END ens1_i[11]
  PIN ens1_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 838.63 1 838.93 ;
    END
  END ens1_i[1]
  PIN ens1_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 832.51 1 832.81 ;
    END
  END ens1_i[2]
  PIN ens1_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 826.39 1 826.69 ;
    END
  END ens1_i[3]
  PIN ens1_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 820.27 1 820.57 ;
    END
  END ens1_i[4]
  PIN ens1_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 814.15 1 814.45 ;
    END
  END ens1_i[5]
  PIN ens1_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 808.03 1 808.33 ;
    END
  END ens1_i[6]
  PIN ens1_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 801.91 1 802.21 ;
    END
  END ens1_i[7]
  PIN ens1_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 795.79 1 796.09 ;
    END
  END ens1_i[8]
  PIN ens1_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 789.67 1 789.97 ;
    END
  END ens1_i[9]
  PIN ens1_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 771.31 1 771.61 ;
    END
  END ens1_q[0]
  PIN ens1_q[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 710.11 1 710.41 ;
    END
  END ens1_q[10]
  PIN ens1_q[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 703.99 1 704.29 ;
    END
  END ens1_q[11]
  PIN ens1_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 765.19 1 765.49 ;
    END
  END ens1_q[1]
  PIN ens1_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 759.07 1 759.37 ;
    END
  END ens1_q[2]
  PIN ens1_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 752.95 1 753.25 ;
    END
  END ens1_q[3]
  PIN ens1_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 746.83 1 747.13 ;
    END
  END ens1_q[4]
  PIN ens1_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 740.71 1 741.01 ;
    END
  END ens1_q[5]
  PIN ens1_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 734.59 1 734.89 ;
    END
  END ens1_q[6]
  PIN ens1_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 728.47 1 728.77 ;
    END
  END ens1_q[7]
  PIN ens1_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 722.35 1 722.65 ;
    END
  END ens1_q[8]
  PIN ens1_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 716.23 1 716.53 ;
    END
  END ens1_q[9]
  PIN ens1_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 697.87 1 698.17 ;
    END
  END ens1_ready
  PIN ens1_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 691.75 1 692.05 ;
    END
  END ens1_valid
  PIN ens2_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 599.95 1 600.25 ;
    END
  END ens2_i[0]
  PIN ens2_i[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 538.75 1 539.05 ;
    END
  END ens2_i[10]
  PIN ens2_i[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 532.63 1 532.93 ;
    END
  END ens2_i[11]
  PIN ens2_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 593.83 1 594.13 ;
    END
  END ens2_i[1]
  PIN ens2_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 587.71 1 588.01 ;
    END
  END ens2_i[2]
  PIN ens2_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 581.59 1 581.89 ;
    END
  END ens2_i[3]
  PIN ens2_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 575.47 1 575.77 ;
    END
  END ens2_i[4]
  PIN ens2_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 569.35 1 569.65 ;
    END
  END ens2_i[5]
  PIN ens2_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 563.23 1 563.53 ;
    END
  END ens2_i[6]
  PIN ens2_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 557.11 1 557.41 ;
    END
  END ens2_i[7]
  PIN ens2_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 550.99 1 551.29 ;
    END
  END ens2_i[8]
  PIN ens2_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 544.87 1 545.17 ;
    END
  END ens2_i[9]
  PIN ens2_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 526.51 1 526.81 ;
    END
  END ens2_q[0]
  PIN ens2_q[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 465.31 1 465.61 ;
    END
  END ens2_q[10]
  PIN ens2_q[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 459.19 1 459.49 ;
    END
  END ens2_q[11]
  PIN ens2_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 520.39 1 520.69 ;
    END
  END ens2_q[1]
  PIN ens2_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 514.27 1 514.57 ;
    END
  END ens2_q[2]
  PIN ens2_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 508.15 1 508.45 ;
    END
  END ens2_q[3]
  PIN ens2_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 502.03 1 502.33 ;
    END
  END ens2_q[4]
  PIN ens2_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 495.91 1 496.21 ;
    END
  END ens2_q[5]
  PIN ens2_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 489.79 1 490.09 ;
    END
  END ens2_q[6]
  PIN ens2_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 483.67 1 483.97 ;
    END
  END ens2_q[7]
  PIN ens2_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 477.55 1 477.85 ;
    END
  END ens2_q[8]
  PIN ens2_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 471.43 1 471.73 ;
    END
  END ens2_q[9]
  PIN ens2_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 453.07 1 453.37 ;
    END
  END ens2_ready
  PIN ens2_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 446.95 1 447.25 ;
    END
  END ens2_valid
  PIN fb_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 741.39 2178 741.69 ;
    END
  END fb_clk
  PIN fb_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 716.91 2178 717.21 ;
    END
  END fb_i[0]
  PIN fb_i[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 635.31 2178 635.61 ;
    END
  END fb_i[10]
  PIN fb_i[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 627.15 2178 627.45 ;
    END
  END fb_i[11]
  PIN fb_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 708.75 2178 709.05 ;
    END
  END fb_i[1]
  PIN fb_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 700.59 2178 700.89 ;
    END
  END fb_i[2]
  PIN fb_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 692.43 2178 692.73 ;
    END
  END fb_i[3]
  PIN fb_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 684.27 2178 684.57 ;
    END
  END fb_i[4]
  PIN fb_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 676.11 2178 676.41 ;
    END
  END fb_i[5]
  PIN fb_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 667.95 2178 668.25 ;
    END
  END fb_i[6]
  PIN fb_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 659.79 2178 660.09 ;
    END
  END fb_i[7]
  PIN fb_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 651.63 2178 651.93 ;
    END
  END fb_i[8]
  PIN fb_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 643.47 2178 643.77 ;
    END
  END fb_i[9]
  PIN fb_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 618.99 2178 619.29 ;
    END
  END fb_q[0]
  PIN fb_q[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 537.39 2178 537.69 ;
    END
  END fb_q[10]
  PIN fb_q[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 529.23 2178 529.53 ;
    END
  END fb_q[11]
  PIN fb_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 610.83 2178 611.13 ;
    END
  END fb_q[1]
  PIN fb_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 602.67 2178 602.97 ;
    END
  END fb_q[2]
  PIN fb_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 594.51 2178 594.81 ;
    END
  END fb_q[3]
  PIN fb_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 586.35 2178 586.65 ;
    END
  END fb_q[4]
  PIN fb_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 578.19 2178 578.49 ;
    END
  END fb_q[5]
  PIN fb_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 570.03 2178 570.33 ;
    END
  END fb_q[6]
  PIN fb_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 561.87 2178 562.17 ;
    END
  END fb_q[7]
  PIN fb_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 553.71 2178 554.01 ;
    END
  END fb_q[8]
  PIN fb_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 545.55 2178 545.85 ;
    END
  END fb_q[9]
  PIN fb_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 725.07 2178 725.37 ;
    END
  END fb_rst_n
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1090.36 1451 1090.5 1452 ;
    END
  END irq
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 667.27 1 667.57 ;
    END
  END rst_n
  PIN s_axi_araddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1090.82 1451 1090.96 1452 ;
    END
  END s_axi_araddr[0]
  PIN s_axi_araddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1095.42 1451 1095.56 1452 ;
    END
  END s_axi_araddr[10]
  PIN s_axi_araddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1095.88 1451 1096.02 1452 ;
    END
  END s_axi_araddr[11]
  PIN s_axi_araddr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1096.34 1451 1096.48 1452 ;
    END
  END s_axi_araddr[12]
  PIN s_axi_araddr[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1096.8 1451 1096.94 1452 ;
    END
  END s_axi_araddr[13]
  PIN s_axi_araddr[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1097.26 1451 1097.4 1452 ;
    END
  END s_axi_araddr[14]
  PIN s_axi_araddr[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1097.72 1451 1097.86 1452 ;
    END
  END s_axi_araddr[15]
  PIN s_axi_araddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1091.28 1451 1091.42 1452 ;
    END
  END s_axi_araddr[1]
  PIN s_axi_araddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1091.74 1451 1091.88 1452 ;
    END
  END s_axi_araddr[2]
  PIN s_axi_araddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1092.2 1451 1092.34 1452 ;
    END
  END s_axi_araddr[3]
  PIN s_axi_araddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1092.66 1451 1092.8 1452 ;
    END
  END s_axi_araddr[4]
  PIN s_axi_araddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1093.12 1451 1093.26 1452 ;
    END
  END s_axi_araddr[5]
  PIN s_axi_araddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1093.58 1451 1093.72 1452 ;
    END
  END s_axi_araddr[6]
  PIN s_axi_araddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1094.04 1451 1094.18 1452 ;
    END
  END s_axi_araddr[7]
  PIN s_axi_araddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1094.5 1451 1094.64 1452 ;
    END
  END s_axi_araddr[8]
  PIN s_axi_araddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1094.96 1451 1095.1 1452 ;
    END
  END s_axi_araddr[9]
  PIN s_axi_arready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1098.18 1451 1098.32 1452 ;
    END
  END s_axi_arready
  PIN s_axi_arvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1098.64 1451 1098.78 1452 ;
    END
  END s_axi_arvalid
  PIN s_axi_awaddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1061.38 1451 1061.52 1452 ;
    END
  END s_axi_awaddr[0]
  PIN s_axi_awaddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1065.98 1451 1066.12 1452 ;
    END
  END s_axi_awaddr[10]
  PIN s_axi_awaddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1066.44 1451 1066.58 1452 ;
    END
  END s_axi_awaddr[11]
  PIN s_axi_awaddr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1066.9 1451 1067.04 1452 ;
    END
  END s_axi_awaddr[12]
  PIN s_axi_awaddr[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1067.36 1451 1067.5 1452 ;
    END
  END s_axi_awaddr[13]
  PIN s_axi_awaddr[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1067.82 1451 1067.96 1452 ;
    END
  END s_axi_awaddr[14]
  PIN s_axi_awaddr[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1068.28 1451 1068.42 1452 ;
    END
  END s_axi_awaddr[15]
  PIN s_axi_awaddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1061.84 1451 1061.98 1452 ;
    END
  END s_axi_awaddr[1]
  PIN s_axi_awaddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1062.3 1451 1062.44 1452 ;
    END
  END s_axi_awaddr[2]
  PIN s_axi_awaddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1062.76 1451 1062.9 1452 ;
    END
  END s_axi_awaddr[3]
  PIN s_axi_awaddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1063.22 1451 1063.36 1452 ;
    END
  END s_axi_awaddr[4]
  PIN s_axi_awaddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1063.68 1451 1063.82 1452 ;
    END
  END s_axi_awaddr[5]
  PIN s_axi_awaddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1064.14 1451 1064.28 1452 ;
    END
  END s_axi_awaddr[6]
  PIN s_axi_awaddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1064.6 1451 1064.74 1452 ;
    END
  END s_axi_awaddr[7]
  PIN s_axi_awaddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1065.06 1451 1065.2 1452 ;
    END
  END s_axi_awaddr[8]
  PIN s_axi_awaddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1065.52 1451 1065.66 1452 ;
    END
  END s_axi_awaddr[9]
  PIN s_axi_awready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1068.74 1451 1068.88 1452 ;
    END
  END s_axi_awready
  PIN s_axi_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1069.2 1451 1069.34 1452 ;
    END
  END s_axi_awvalid
  PIN s_axi_bready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1087.14 1451 1087.28 1452 ;
    END
  END s_axi_bready
  PIN s_axi_bresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1087.6 1451 1087.74 1452 ;
    END
  END s_axi_bresp[0]
  PIN s_axi_bresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1088.06 1451 1088.2 1452 ;
    END
  END s_axi_bresp[1]
  PIN s_axi_bvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1088.52 1451 1088.66 1452 ;
    END
  END s_axi_bvalid
  PIN s_axi_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1099.1 1451 1099.24 1452 ;
    END
  END s_axi_rdata[0]
  PIN s_axi_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1103.7 1451 1103.84 1452 ;
    END
  END s_axi_rdata[10]
  PIN s_axi_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1104.16 1451 1104.3 1452 ;
    END
  END s_axi_rdata[11]
  PIN s_axi_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1104.62 1451 1104.76 1452 ;
    END
  END s_axi_rdata[12]
  PIN s_axi_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1105.08 1451 1105.22 1452 ;
    END
  END s_axi_rdata[13]
  PIN s_axi_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1105.54 1451 1105.68 1452 ;
    END
  END s_axi_rdata[14]
  PIN s_axi_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1106 1451 1106.14 1452 ;
    END
  END s_axi_rdata[15]
  PIN s_axi_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1106.46 1451 1106.6 1452 ;
    END
  END s_axi_rdata[16]
  PIN s_axi_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1106.92 1451 1107.06 1452 ;
    END
  END s_axi_rdata[17]
  PIN s_axi_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1107.38 1451 1107.52 1452 ;
    END
  END s_axi_rdata[18]
  PIN s_axi_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1107.84 1451 1107.98 1452 ;
    END
  END s_axi_rdata[19]
  PIN s_axi_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1099.56 1451 1099.7 1452 ;
    END
  END s_axi_rdata[1]
  PIN s_axi_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1108.3 1451 1108.44 1452 ;
    END
  END s_axi_rdata[20]
  PIN s_axi_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1108.76 1451 1108.9 1452 ;
    END
  END s_axi_rdata[21]
  PIN s_axi_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1109.22 1451 1109.36 1452 ;
    END
  END s_axi_rdata[22]
  PIN s_axi_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1109.68 1451 1109.82 1452 ;
    END
  END s_axi_rdata[23]
  PIN s_axi_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1110.14 1451 1110.28 1452 ;
    END
  END s_axi_rdata[24]
  PIN s_axi_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1110.6 1451 1110.74 1452 ;
    END
  END s_axi_rdata[25]
  PIN s_axi_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1111.06 1451 1111.2 1452 ;
    END
  END s_axi_rdata[26]
  PIN s_axi_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1111.52 1451 1111.66 1452 ;
    END
  END s_axi_rdata[27]
  PIN s_axi_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1111.98 1451 1112.12 1452 ;
    END
  END s_axi_rdata[28]
  PIN s_axi_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1112.44 1451 1112.58 1452 ;
    END
  END s_axi_rdata[29]
  PIN s_axi_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1100.02 1451 1100.16 1452 ;
    END
  END s_axi_rdata[2]
  PIN s_axi_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1112.9 1451 1113.04 1452 ;
    END
  END s_axi_rdata[30]
  PIN s_axi_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1113.36 1451 1113.5 1452 ;
    END
  END s_axi_rdata[31]
  PIN s_axi_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1100.48 1451 1100.62 1452 ;
    END
  END s_axi_rdata[3]
  PIN s_axi_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1100.94 1451 1101.08 1452 ;
    END
  END s_axi_rdata[4]
  PIN s_axi_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1101.4 1451 1101.54 1452 ;
    END
  END s_axi_rdata[5]
  PIN s_axi_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1101.86 1451 1102 1452 ;
    END
  END s_axi_rdata[6]
  PIN s_axi_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1102.32 1451 1102.46 1452 ;
    END
  END s_axi_rdata[7]
  PIN s_axi_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1102.78 1451 1102.92 1452 ;
    END
  END s_axi_rdata[8]
  PIN s_axi_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1103.24 1451 1103.38 1452 ;
    END
  END s_axi_rdata[9]
  PIN s_axi_rready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1113.82 1451 1113.96 1452 ;
    END
  END s_axi_rready
  PIN s_axi_rresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1114.28 1451 1114.42 1452 ;
    END
  END s_axi_rresp[0]
  PIN s_axi_rresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1114.74 1451 1114.88 1452 ;
    END
  END s_axi_rresp[1]
  PIN s_axi_rvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1115.2 1451 1115.34 1452 ;
    END
  END s_axi_rvalid
  PIN s_axi_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1069.66 1451 1069.8 1452 ;
    END
  END s_axi_wdata[0]
  PIN s_axi_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1074.26 1451 1074.4 1452 ;
    END
  END s_axi_wdata[10]
  PIN s_axi_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1074.72 1451 1074.86 1452 ;
    END
  END s_axi_wdata[11]
  PIN s_axi_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1075.18 1451 1075.32 1452 ;
    END
  END s_axi_wdata[12]
  PIN s_axi_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1075.64 1451 1075.78 1452 ;
    END
  END s_axi_wdata[13]
  PIN s_axi_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1076.1 1451 1076.24 1452 ;
    END
  END s_axi_wdata[14]
  PIN s_axi_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1076.56 1451 1076.7 1452 ;
    END
  END s_axi_wdata[15]
  PIN s_axi_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1077.02 1451 1077.16 1452 ;
    END
  END s_axi_wdata[16]
  PIN s_axi_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1077.48 1451 1077.62 1452 ;
    END
  END s_axi_wdata[17]
  PIN s_axi_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1077.94 1451 1078.08 1452 ;
    END
  END s_axi_wdata[18]
  PIN s_axi_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1078.4 1451 1078.54 1452 ;
    END
  END s_axi_wdata[19]
  PIN s_axi_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1070.12 1451 1070.26 1452 ;
    END
  END s_axi_wdata[1]
  PIN s_axi_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1078.86 1451 1079 1452 ;
    END
  END s_axi_wdata[20]
  PIN s_axi_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1079.32 1451 1079.46 1452 ;
    END
  END s_axi_wdata[21]
  PIN s_axi_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1079.78 1451 1079.92 1452 ;
    END
  END s_axi_wdata[22]
  PIN s_axi_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1080.24 1451 1080.38 1452 ;
    END
  END s_axi_wdata[23]
  PIN s_axi_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1080.7 1451 1080.84 1452 ;
    END
  END s_axi_wdata[24]
  PIN s_axi_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1081.16 1451 1081.3 1452 ;
    END
  END s_axi_wdata[25]
  PIN s_axi_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1081.62 1451 1081.76 1452 ;
    END
  END s_axi_wdata[26]
  PIN s_axi_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1082.08 1451 1082.22 1452 ;
    END
  END s_axi_wdata[27]
  PIN s_axi_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1082.54 1451 1082.68 1452 ;
    END
  END s_axi_wdata[28]
  PIN s_axi_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1083 1451 1083.14 1452 ;
    END
  END s_axi_wdata[29]
  PIN s_axi_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1070.58 1451 1070.72 1452 ;
    END
  END s_axi_wdata[2]
  PIN s_axi_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1083.46 1451 1083.6 1452 ;
    END
  END s_axi_wdata[30]
  PIN s_axi_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1083.92 1451 1084.06 1452 ;
    END
  END s_axi_wdata[31]
  PIN s_axi_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1071.04 1451 1071.18 1452 ;
    END
  END s_axi_wdata[3]
  PIN s_axi_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1071.5 1451 1071.64 1452 ;
    END
  END s_axi_wdata[4]
  PIN s_axi_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1071.96 1451 1072.1 1452 ;
    END
  END s_axi_wdata[5]
  PIN s_axi_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1072.42 1451 1072.56 1452 ;
    END
  END s_axi_wdata[6]
  PIN s_axi_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1072.88 1451 1073.02 1452 ;
    END
  END s_axi_wdata[7]
  PIN s_axi_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1073.34 1451 1073.48 1452 ;
    END
  END s_axi_wdata[8]
  PIN s_axi_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1073.8 1451 1073.94 1452 ;
    END
  END s_axi_wdata[9]
  PIN s_axi_wready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1084.38 1451 1084.52 1452 ;
    END
  END s_axi_wready
  PIN s_axi_wstrb[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1084.84 1451 1084.98 1452 ;
    END
  END s_axi_wstrb[0]
  PIN s_axi_wstrb[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1085.3 1451 1085.44 1452 ;
    END
  END s_axi_wstrb[1]
  PIN s_axi_wstrb[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1085.76 1451 1085.9 1452 ;
    END
  END s_axi_wstrb[2]
  PIN s_axi_wstrb[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1086.22 1451 1086.36 1452 ;
    END
  END s_axi_wstrb[3]
  PIN s_axi_wvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1086.68 1451 1086.82 1452 ;
    END
  END s_axi_wvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 655.03 1 655.33 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 648.91 1 649.21 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 642.79 1 643.09 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 636.67 1 636.97 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 630.55 1 630.85 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 624.43 1 624.73 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 618.31 1 618.61 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 612.19 1 612.49 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 606.07 1 606.37 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 521.07 2178 521.37 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 512.91 2178 513.21 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 504.75 2178 505.05 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 496.59 2178 496.89 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 488.43 2178 488.73 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 480.27 2178 480.57 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 472.11 2178 472.41 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2177 463.95 2178 464.25 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 661.15 1 661.45 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  2176.4 1397.24 2178 1403.64 ;
        RECT  0 1397.24 1.6 1403.64 ;
        RECT  0 1397.24 2178 1403.64 ;
        RECT  2176.4 1337.24 2178 1343.64 ;
        RECT  0 1337.24 1.6 1343.64 ;
        RECT  0 1337.24 2178 1343.64 ;
        RECT  2176.4 1277.24 2178 1283.64 ;
        RECT  0 1277.24 1.6 1283.64 ;
        RECT  0 1277.24 2178 1283.64 ;
        RECT  2176.4 1217.24 2178 1223.64 ;
        RECT  0 1217.24 1.6 1223.64 ;
        RECT  0 1217.24 2178 1223.64 ;
        RECT  2176.4 1157.24 2178 1163.64 ;
        RECT  0 1157.24 1.6 1163.64 ;
        RECT  0 1157.24 2178 1163.64 ;
        RECT  2176.4 1097.24 2178 1103.64 ;
        RECT  0 1097.24 1.6 1103.64 ;
        RECT  0 1097.24 2178 1103.64 ;
        RECT  2176.4 1037.24 2178 1043.64 ;
        RECT  0 1037.24 1.6 1043.64 ;
        RECT  0 1037.24 2178 1043.64 ;
        RECT  2176.4 977.24 2178 983.64 ;
        RECT  0 977.24 1.6 983.64 ;
        RECT  0 977.24 2178 983.64 ;
        RECT  2176.4 917.24 2178 923.64 ;
        RECT  0 917.24 1.6 923.64 ;
        RECT  0 917.24 2178 923.64 ;
        RECT  2176.4 857.24 2178 863.64 ;
        RECT  0 857.24 1.6 863.64 ;
        RECT  0 857.24 2178 863.64 ;
        RECT  2176.4 797.24 2178 803.64 ;
        RECT  0 797.24 1.6 803.64 ;
        RECT  0 797.24 2178 803.64 ;
        RECT  2176.4 737.24 2178 743.64 ;
        RECT  0 737.24 1.6 743.64 ;
        RECT  0 737.24 2178 743.64 ;
        RECT  2176.4 677.24 2178 683.64 ;
        RECT  0 677.24 1.6 683.64 ;
        RECT  0 677.24 2178 683.64 ;
        RECT  2176.4 617.24 2178 623.64 ;
        RECT  0 617.24 1.6 623.64 ;
        RECT  0 617.24 2178 623.64 ;
        RECT  2176.4 557.24 2178 563.64 ;
        RECT  0 557.24 1.6 563.64 ;
        RECT  0 557.24 2178 563.64 ;
        RECT  2176.4 497.24 2178 503.64 ;
        RECT  0 497.24 1.6 503.64 ;
        RECT  0 497.24 2178 503.64 ;
        RECT  2176.4 437.24 2178 443.64 ;
        RECT  0 437.24 1.6 443.64 ;
        RECT  0 437.24 2178 443.64 ;
        RECT  2176.4 377.24 2178 383.64 ;
        RECT  0 377.24 1.6 383.64 ;
        RECT  0 377.24 2178 383.64 ;
        RECT  2176.4 317.24 2178 323.64 ;
        RECT  0 317.24 1.6 323.64 ;
        RECT  0 317.24 2178 323.64 ;
        RECT  2176.4 257.24 2178 263.64 ;
        RECT  0 257.24 1.6 263.64 ;
        RECT  0 257.24 2178 263.64 ;
        RECT  2176.4 197.24 2178 203.64 ;
        RECT  0 197.24 1.6 203.64 ;
        RECT  0 197.24 2178 203.64 ;
        RECT  2176.4 137.24 2178 143.64 ;
        RECT  0 137.24 1.6 143.64 ;
        RECT  0 137.24 2178 143.64 ;
        RECT  2176.4 77.24 2178 83.64 ;
        RECT  0 77.24 1.6 83.64 ;
        RECT  0 77.24 2178 83.64 ;
        RECT  2176.4 17.24 2178 23.64 ;
        RECT  0 17.24 1.6 23.64 ;
        RECT  0 17.24 2178 23.64 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  2176.4 1427.24 2178 1433.64 ;
        RECT  0 1427.24 1.6 1433.64 ;
        RECT  0 1427.24 2178 1433.64 ;
        RECT  2176.4 1367.24 2178 1373.64 ;
        RECT  0 1367.24 1.6 1373.64 ;
        RECT  0 1367.24 2178 1373.64 ;
        RECT  2176.4 1307.24 2178 1313.64 ;
        RECT  0 1307.24 1.6 1313.64 ;
        RECT  0 1307.24 2178 1313.64 ;
        RECT  2176.4 1247.24 2178 1253.64 ;
        RECT  0 1247.24 1.6 1253.64 ;
        RECT  0 1247.24 2178 1253.64 ;
        RECT  2176.4 1187.24 2178 1193.64 ;
        RECT  0 1187.24 1.6 1193.64 ;
        RECT  0 1187.24 2178 1193.64 ;
        RECT  2176.4 1127.24 2178 1133.64 ;
        RECT  0 1127.24 1.6 1133.64 ;
        RECT  0 1127.24 2178 1133.64 ;
        RECT  2176.4 1067.24 2178 1073.64 ;
        RECT  0 1067.24 1.6 1073.64 ;
        RECT  0 1067.24 2178 1073.64 ;
        RECT  2176.4 1007.24 2178 1013.64 ;
        RECT  0 1007.24 1.6 1013.64 ;
        RECT  0 1007.24 2178 1013.64 ;
        RECT  2176.4 947.24 2178 953.64 ;
        RECT  0 947.24 1.6 953.64 ;
        RECT  0 947.24 2178 953.64 ;
        RECT  2176.4 887.24 2178 893.64 ;
        RECT  0 887.24 1.6 893.64 ;
        RECT  0 887.24 2178 893.64 ;
        RECT  2176.4 827.24 2178 833.64 ;
        RECT  0 827.24 1.6 833.64 ;
        RECT  0 827.24 2178 833.64 ;
        RECT  2176.4 767.24 2178 773.64 ;
        RECT  0 767.24 1.6 773.64 ;
        RECT  0 767.24 2178 773.64 ;
        RECT  2176.4 707.24 2178 713.64 ;
        RECT  0 707.24 1.6 713.64 ;
        RECT  0 707.24 2178 713.64 ;
        RECT  2176.4 647.24 2178 653.64 ;
        RECT  0 647.24 1.6 653.64 ;
        RECT  0 647.24 2178 653.64 ;
        RECT  2176.4 587.24 2178 593.64 ;
        RECT  0 587.24 1.6 593.64 ;
        RECT  0 587.24 2178 593.64 ;
        RECT  2176.4 527.24 2178 533.64 ;
        RECT  0 527.24 1.6 533.64 ;
        RECT  0 527.24 2178 533.64 ;
        RECT  2176.4 467.24 2178 473.64 ;
        RECT  0 467.24 1.6 473.64 ;
        RECT  0 467.24 2178 473.64 ;
        RECT  2176.4 407.24 2178 413.64 ;
        RECT  0 407.24 1.6 413.64 ;
        RECT  0 407.24 2178 413.64 ;
        RECT  2176.4 347.24 2178 353.64 ;
        RECT  0 347.24 1.6 353.64 ;
        RECT  0 347.24 2178 353.64 ;
        RECT  2176.4 287.24 2178 293.64 ;
        RECT  0 287.24 1.6 293.64 ;
        RECT  0 287.24 2178 293.64 ;
        RECT  2176.4 227.24 2178 233.64 ;
        RECT  0 227.24 1.6 233.64 ;
        RECT  0 227.24 2178 233.64 ;
        RECT  2176.4 167.24 2178 173.64 ;
        RECT  0 167.24 1.6 173.64 ;
        RECT  0 167.24 2178 173.64 ;
        RECT  2176.4 107.24 2178 113.64 ;
        RECT  0 107.24 1.6 113.64 ;
        RECT  0 107.24 2178 113.64 ;
        RECT  2176.4 47.24 2178 53.64 ;
        RECT  0 47.24 1.6 53.64 ;
        RECT  0 47.24 2178 53.64 ;
    END
  END VDD
  OBS
    LAYER nwell ;
     RECT  0 5.2 2178 1452 ;
    LAYER pwell ;
     RECT  0 5.2 2178 1452 ;
    LAYER li1 ;
     RECT  0 5.2 2178 1452 ;
    LAYER met1 ;
     RECT  0.0 0.0 2178.0 1452.0 ;
    LAYER met2 ;
     RECT  0.0 0.0 2178.0 1452.0 ;
    LAYER met3 ;
     RECT  0.0 0.0 2178.0 1452.0 ;
    LAYER met4 ;
     RECT  0.0 0.0 2178.0 1452.0 ;
    LAYER met5 ;
     RECT  0.0 0.0 2178.0 15.64 ;
     RECT  0.0 25.24 2178.0 45.64 ;
     RECT  0.0 55.24 2178.0 75.64 ;
     RECT  0.0 85.24 2178.0 105.64 ;
     RECT  0.0 115.24 2178.0 135.64 ;
     RECT  0.0 145.24 2178.0 165.64 ;
     RECT  0.0 175.24 2178.0 195.64 ;
     RECT  0.0 205.24 2178.0 225.64 ;
     RECT  0.0 235.24 2178.0 255.64 ;
     RECT  0.0 265.24 2178.0 285.64 ;
     RECT  0.0 295.24 2178.0 315.64 ;
     RECT  0.0 325.24 2178.0 345.64 ;
     RECT  0.0 355.24 2178.0 375.64 ;
     RECT  0.0 385.24 2178.0 405.64 ;
     RECT  0.0 415.24 2178.0 435.64 ;
     RECT  0.0 445.24 2178.0 465.64 ;
     RECT  0.0 475.24 2178.0 495.64 ;
     RECT  0.0 505.24 2178.0 525.64 ;
     RECT  0.0 535.24 2178.0 555.64 ;
     RECT  0.0 565.24 2178.0 585.64 ;
     RECT  0.0 595.24 2178.0 615.64 ;
     RECT  0.0 625.24 2178.0 645.64 ;
     RECT  0.0 655.24 2178.0 675.64 ;
     RECT  0.0 685.24 2178.0 705.64 ;
     RECT  0.0 715.24 2178.0 735.64 ;
     RECT  0.0 745.24 2178.0 765.64 ;
     RECT  0.0 775.24 2178.0 795.64 ;
     RECT  0.0 805.24 2178.0 825.64 ;
     RECT  0.0 835.24 2178.0 855.64 ;
     RECT  0.0 865.24 2178.0 885.64 ;
     RECT  0.0 895.24 2178.0 915.64 ;
     RECT  0.0 925.24 2178.0 945.64 ;
     RECT  0.0 955.24 2178.0 975.64 ;
     RECT  0.0 985.24 2178.0 1005.64 ;
     RECT  0.0 1015.24 2178.0 1035.64 ;
     RECT  0.0 1045.24 2178.0 1065.64 ;
     RECT  0.0 1075.24 2178.0 1095.64 ;
     RECT  0.0 1105.24 2178.0 1125.64 ;
     RECT  0.0 1135.24 2178.0 1155.64 ;
     RECT  0.0 1165.24 2178.0 1185.64 ;
     RECT  0.0 1195.24 2178.0 1215.64 ;
     RECT  0.0 1225.24 2178.0 1245.64 ;
     RECT  0.0 1255.24 2178.0 1275.64 ;
     RECT  0.0 1285.24 2178.0 1305.64 ;
     RECT  0.0 1315.24 2178.0 1335.64 ;
     RECT  0.0 1345.24 2178.0 1365.64 ;
     RECT  0.0 1375.24 2178.0 1395.64 ;
     RECT  0.0 1405.24 2178.0 1425.64 ;
     RECT  0.0 1435.24 2178.0 1452.0 ;
  END
END maroon_dpd
END LIBRARY
