VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ssa_tile
  FOREIGN ssa_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 107.174 BY 76.222 ;
  PIN act_block_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.936 76.138 39.96 76.222 ;
    END
  END act_block_valid
  PIN act_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.232 76.138 47.256 76.222 ;
    END
  END act_data[0]
  PIN act_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.304 76.138 56.328 76.222 ;
    END
  END act_data[10]
  PIN act_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.216 76.138 57.24 76.222 ;
    END
  END act_data[11]
  PIN act_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.128 76.138 58.152 76.222 ;
    END
  END act_data[12]
  PIN act_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.04 76.138 59.064 76.222 ;
    END
  END act_data[13]
  PIN act_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.952 76.138 59.976 76.222 ;
    END
  END act_data[14]
  PIN act_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.864 76.138 60.888 76.222 ;
    END
  END act_data[15]
  PIN act_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.776 76.138 61.8 76.222 ;
    END
  END act_data[16]
  PIN act_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.688 76.138 62.712 76.222 ;
    END
  END act_data[17]
  PIN act_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.6 76.138 63.624 76.222 ;
    END
  END act_data[18]
  PIN act_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.512 76.138 64.536 76.222 ;
    END
  END act_data[19]
  PIN act_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.144 76.138 48.168 76.222 ;
    END
  END act_data[1]
  PIN act_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.424 76.138 65.448 76.222 ;
    END
  END act_data[20]
  PIN act_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.336 76.138 66.36 76.222 ;
    END
  END act_data[21]
  PIN act_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.248 76.138 67.272 76.222 ;
    END
  END act_data[22]
  PIN act_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.16 76.138 68.184 76.222 ;
    END
  END act_data[23]
  PIN act_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.072 76.138 69.096 76.222 ;
    END
  END act_data[24]
  PIN act_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.984 76.138 70.008 76.222 ;
    END
  END act_data[25]
  PIN act_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.896 76.138 70.92 76.222 ;
    END
  END act_data[26]
  PIN act_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.808 76.138 71.832 76.222 ;
    END
  END act_data[27]
  PIN act_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.672 76.138 72.696 76.222 ;
    END
  END act_data[28]
  PIN act_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.584 76.138 73.608 76.222 ;
    END
  END act_data[29]
  PIN act_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.056 76.138 49.08 76.222 ;
    END
  END act_data[2]
  PIN act_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.496 76.138 74.52 76.222 ;
    END
  END act_data[30]
  PIN act_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.408 76.138 75.432 76.222 ;
    END
  END act_data[31]
  PIN act_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.32 76.138 76.344 76.222 ;
    END
  END act_data[32]
  PIN act_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.232 76.138 77.256 76.222 ;
    END
  END act_data[33]
  PIN act_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.144 76.138 78.168 76.222 ;
    END
  END act_data[34]
  PIN act_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.056 76.138 79.08 76.222 ;
    END
  END act_data[35]
  PIN act_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.968 76.138 79.992 76.222 ;
    END
  END act_data[36]
  PIN act_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.88 76.138 80.904 76.222 ;
    END
  END act_data[37]
  PIN act_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.792 76.138 81.816 76.222 ;
    END
  END act_data[38]
  PIN act_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.704 76.138 82.728 76.222 ;
    END
  END act_data[39]
  PIN act_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.92 76.138 49.944 76.222 ;
    END
  END act_data[3]
  PIN act_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.616 76.138 83.64 76.222 ;
    END
  END act_data[40]
  PIN act_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.528 76.138 84.552 76.222 ;
    END
  END act_data[41]
  PIN act_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.44 76.138 85.464 76.222 ;
    END
  END act_data[42]
  PIN act_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.352 76.138 86.376 76.222 ;
    END
  END act_data[43]
  PIN act_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.264 76.138 87.288 76.222 ;
    END
  END act_data[44]
  PIN act_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.176 76.138 88.2 76.222 ;
    END
  END act_data[45]
  PIN act_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.088 76.138 89.112 76.222 ;
    END
  END act_data[46]
  PIN act_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90 76.138 90.024 76.222 ;
    END
  END act_data[47]
  PIN act_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.912 76.138 90.936 76.222 ;
    END
  END act_data[48]
  PIN act_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.824 76.138 91.848 76.222 ;
    END
  END act_data[49]
  PIN act_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.832 76.138 50.856 76.222 ;
    END
  END act_data[4]
  PIN act_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.736 76.138 92.76 76.222 ;
    END
  END act_data[50]
  PIN act_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.648 76.138 93.672 76.222 ;
    END
  END act_data[51]
  PIN act_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.512 76.138 94.536 76.222 ;
    END
  END act_data[52]
  PIN act_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.424 76.138 95.448 76.222 ;
    END
  END act_data[53]
  PIN act_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.336 76.138 96.36 76.222 ;
    END
  END act_data[54]
  PIN act_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.248 76.138 97.272 76.222 ;
    END
  END act_data[55]
  PIN act_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.16 76.138 98.184 76.222 ;
    END
  END act_data[56]
  PIN act_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.072 76.138 99.096 76.222 ;
    END
  END act_data[57]
  PIN act_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.984 76.138 100.008 76.222 ;
    END
  END act_data[58]
  PIN act_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.896 76.138 100.92 76.222 ;
    END
  END act_data[59]
  PIN act_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.744 76.138 51.768 76.222 ;
    END
  END act_data[5]
  PIN act_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.808 76.138 101.832 76.222 ;
    END
  END act_data[60]
  PIN act_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.72 76.138 102.744 76.222 ;
    END
  END act_data[61]
  PIN act_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.632 76.138 103.656 76.222 ;
    END
  END act_data[62]
  PIN act_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.544 76.138 104.568 76.222 ;
    END
  END act_data[63]
  PIN act_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.656 76.138 52.68 76.222 ;
    END
  END act_data[6]
  PIN act_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.568 76.138 53.592 76.222 ;
    END
  END act_data[7]
  PIN act_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.48 76.138 54.504 76.222 ;
    END
  END act_data[8]
  PIN act_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.392 76.138 55.416 76.222 ;
    END
  END act_data[9]
  PIN act_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.848 76.138 40.872 76.222 ;
    END
  END act_first
  PIN act_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.76 76.138 41.784 76.222 ;
    END
  END act_last
  PIN act_sample[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.672 76.138 42.696 76.222 ;
    END
  END act_sample[0]
  PIN act_sample[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.584 76.138 43.608 76.222 ;
    END
  END act_sample[1]
  PIN act_sample[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.496 76.138 44.52 76.222 ;
    END
  END act_sample[2]
  PIN act_sample[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.408 76.138 45.432 76.222 ;
    END
  END act_sample[3]
  PIN act_sample[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.32 76.138 46.344 76.222 ;
    END
  END act_sample[4]
  PIN act_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.024 76.138 39.048 76.222 ;
    END
  END act_valid
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.672 0 54.696 0.084 ;
    END
  END core_clk
  PIN out_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 68.544 107.174 68.568 ;
    END
  END out_first
  PIN out_lane[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 5.904 107.174 5.928 ;
    END
  END out_lane[0]
  PIN out_lane[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 38.976 107.174 39 ;
    END
  END out_lane[10]
  PIN out_lane[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 39.6 107.174 39.624 ;
    END
  END out_lane[11]
  PIN out_lane[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 53.76 107.174 53.784 ;
    END
  END out_lane[12]
  PIN out_lane[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 54.384 107.174 54.408 ;
    END
  END out_lane[13]
  PIN out_lane[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 54.96 107.174 54.984 ;
    END
  END out_lane[14]
  PIN out_lane[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 55.536 107.174 55.56 ;
    END
  END out_lane[15]
  PIN out_lane[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 6.48 107.174 6.504 ;
    END
  END out_lane[1]
  PIN out_lane[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 7.056 107.174 7.08 ;
    END
  END out_lane[2]
  PIN out_lane[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 7.68 107.174 7.704 ;
    END
  END out_lane[3]
  PIN out_lane[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 21.84 107.174 21.864 ;
    END
  END out_lane[4]
  PIN out_lane[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 22.464 107.174 22.488 ;
    END
  END out_lane[5]
  PIN out_lane[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 23.04 107.174 23.064 ;
    END
  END out_lane[6]
  PIN out_lane[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 23.616 107.174 23.64 ;
    END
  END out_lane[7]
  PIN out_lane[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 37.824 107.174 37.848 ;
    END
  END out_lane[8]
  PIN out_lane[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 38.4 107.174 38.424 ;
    END
  END out_lane[9]
  PIN out_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 69.168 107.174 69.192 ;
    END
  END out_last
  PIN out_psum[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 8.256 107.174 8.28 ;
    END
  END out_psum[0]
  PIN out_psum[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 14.16 107.174 14.184 ;
    END
  END out_psum[10]
  PIN out_psum[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 14.736 107.174 14.76 ;
    END
  END out_psum[11]
  PIN out_psum[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 15.36 107.174 15.384 ;
    END
  END out_psum[12]
  PIN out_psum[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 15.936 107.174 15.96 ;
    END
  END out_psum[13]
  PIN out_psum[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 16.512 107.174 16.536 ;
    END
  END out_psum[14]
  PIN out_psum[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 17.136 107.174 17.16 ;
    END
  END out_psum[15]
  PIN out_psum[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 17.712 107.174 17.736 ;
    END
  END out_psum[16]
  PIN out_psum[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 18.288 107.174 18.312 ;
    END
  END out_psum[17]
  PIN out_psum[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 18.912 107.174 18.936 ;
    END
  END out_psum[18]
  PIN out_psum[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 19.488 107.174 19.512 ;
    END
  END out_psum[19]
  PIN out_psum[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 8.832 107.174 8.856 ;
    END
  END out_psum[1]
  PIN out_psum[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 24.24 107.174 24.264 ;
    END
  END out_psum[20]
  PIN out_psum[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 24.816 107.174 24.84 ;
    END
  END out_psum[21]
  PIN out_psum[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 25.392 107.174 25.416 ;
    END
  END out_psum[22]
  PIN out_psum[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 25.968 107.174 25.992 ;
    END
  END out_psum[23]
  PIN out_psum[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 26.592 107.174 26.616 ;
    END
  END out_psum[24]
  PIN out_psum[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 27.168 107.174 27.192 ;
    END
  END out_psum[25]
  PIN out_psum[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 27.744 107.174 27.768 ;
    END
  END out_psum[26]
  PIN out_psum[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 28.368 107.174 28.392 ;
    END
  END out_psum[27]
  PIN out_psum[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 28.944 107.174 28.968 ;
    END
  END out_psum[28]
  PIN out_psum[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 29.52 107.174 29.544 ;
    END
  END out_psum[29]
  PIN out_psum[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 9.456 107.174 9.48 ;
    END
  END out_psum[2]
  PIN out_psum[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 30.144 107.174 30.168 ;
    END
  END out_psum[30]
  PIN out_psum[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 30.72 107.174 30.744 ;
    END
  END out_psum[31]
  PIN out_psum[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 31.296 107.174 31.32 ;
    END
  END out_psum[32]
  PIN out_psum[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 31.92 107.174 31.944 ;
    END
  END out_psum[33]
  PIN out_psum[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 32.496 107.174 32.52 ;
    END
  END out_psum[34]
  PIN out_psum[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 33.072 107.174 33.096 ;
    END
  END out_psum[35]
  PIN out_psum[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 33.696 107.174 33.72 ;
    END
  END out_psum[36]
  PIN out_psum[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 34.272 107.174 34.296 ;
    END
  END out_psum[37]
  PIN out_psum[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 34.848 107.174 34.872 ;
    END
  END out_psum[38]
  PIN out_psum[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 35.472 107.174 35.496 ;
    END
  END out_psum[39]
  PIN out_psum[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 10.032 107.174 10.056 ;
    END
  END out_psum[3]
  PIN out_psum[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 40.176 107.174 40.2 ;
    END
  END out_psum[40]
  PIN out_psum[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 40.752 107.174 40.776 ;
    END
  END out_psum[41]
  PIN out_psum[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 41.376 107.174 41.4 ;
    END
  END out_psum[42]
  PIN out_psum[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 41.952 107.174 41.976 ;
    END
  END out_psum[43]
  PIN out_psum[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 42.528 107.174 42.552 ;
    END
  END out_psum[44]
  PIN out_psum[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 43.152 107.174 43.176 ;
    END
  END out_psum[45]
  PIN out_psum[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 43.728 107.174 43.752 ;
    END
  END out_psum[46]
  PIN out_psum[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 44.304 107.174 44.328 ;
    END
  END out_psum[47]
  PIN out_psum[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 44.928 107.174 44.952 ;
    END
  END out_psum[48]
  PIN out_psum[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 45.504 107.174 45.528 ;
    END
  END out_psum[49]
  PIN out_psum[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 10.608 107.174 10.632 ;
    END
  END out_psum[4]
  PIN out_psum[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 46.08 107.174 46.104 ;
    END
  END out_psum[50]
  PIN out_psum[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 46.704 107.174 46.728 ;
    END
  END out_psum[51]
  PIN out_psum[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 47.28 107.174 47.304 ;
    END
  END out_psum[52]
  PIN out_psum[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 47.856 107.174 47.88 ;
    END
  END out_psum[53]
  PIN out_psum[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 48.48 107.174 48.504 ;
    END
  END out_psum[54]
  PIN out_psum[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 49.056 107.174 49.08 ;
    END
  END out_psum[55]
  PIN out_psum[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 49.632 107.174 49.656 ;
    END
  END out_psum[56]
  PIN out_psum[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 50.256 107.174 50.28 ;
    END
  END out_psum[57]
  PIN out_psum[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 50.832 107.174 50.856 ;
    END
  END out_psum[58]
  PIN out_psum[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 51.408 107.174 51.432 ;
    END
  END out_psum[59]
  PIN out_psum[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 11.184 107.174 11.208 ;
    END
  END out_psum[5]
  PIN out_psum[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 56.16 107.174 56.184 ;
    END
  END out_psum[60]
  PIN out_psum[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 56.736 107.174 56.76 ;
    END
  END out_psum[61]
  PIN out_psum[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 57.312 107.174 57.336 ;
    END
  END out_psum[62]
  PIN out_psum[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 57.936 107.174 57.96 ;
    END
  END out_psum[63]
  PIN out_psum[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 58.512 107.174 58.536 ;
    END
  END out_psum[64]
  PIN out_psum[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 59.088 107.174 59.112 ;
    END
  END out_psum[65]
  PIN out_psum[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 59.712 107.174 59.736 ;
    END
  END out_psum[66]
  PIN out_psum[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 60.288 107.174 60.312 ;
    END
  END out_psum[67]
  PIN out_psum[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 60.864 107.174 60.888 ;
    END
  END out_psum[68]
  PIN out_psum[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 61.488 107.174 61.512 ;
    END
  END out_psum[69]
  PIN out_psum[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 11.808 107.174 11.832 ;
    END
  END out_psum[6]
  PIN out_psum[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 62.064 107.174 62.088 ;
    END
  END out_psum[70]
  PIN out_psum[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 62.64 107.174 62.664 ;
    END
  END out_psum[71]
  PIN out_psum[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 63.264 107.174 63.288 ;
    END
  END out_psum[72]
  PIN out_psum[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 63.84 107.174 63.864 ;
    END
  END out_psum[73]
  PIN out_psum[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 64.416 107.174 64.44 ;
    END
  END out_psum[74]
  PIN out_psum[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 65.04 107.174 65.064 ;
    END
  END out_psum[75]
  PIN out_psum[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 65.616 107.174 65.64 ;
    END
  END out_psum[76]
  PIN out_psum[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 66.192 107.174 66.216 ;
    END
  END out_psum[77]
  PIN out_psum[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 66.768 107.174 66.792 ;
    END
  END out_psum[78]
  PIN out_psum[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 67.392 107.174 67.416 ;
    END
  END out_psum[79]
  PIN out_psum[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 12.384 107.174 12.408 ;
    END
  END out_psum[7]
  PIN out_psum[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 12.96 107.174 12.984 ;
    END
  END out_psum[8]
  PIN out_psum[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 13.584 107.174 13.608 ;
    END
  END out_psum[9]
  PIN out_sample[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 69.744 107.174 69.768 ;
    END
  END out_sample[0]
  PIN out_sample[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 70.32 107.174 70.344 ;
    END
  END out_sample[1]
  PIN out_sample[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 70.944 107.174 70.968 ;
    END
  END out_sample[2]
  PIN out_sample[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 71.52 107.174 71.544 ;
    END
  END out_sample[3]
  PIN out_sample[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 72.096 107.174 72.12 ;
    END
  END out_sample[4]
  PIN out_slot[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 4.704 107.174 4.728 ;
    END
  END out_slot[0]
  PIN out_slot[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 5.28 107.174 5.304 ;
    END
  END out_slot[1]
  PIN out_slot[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 20.688 107.174 20.712 ;
    END
  END out_slot[2]
  PIN out_slot[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 21.264 107.174 21.288 ;
    END
  END out_slot[3]
  PIN out_slot[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 36.624 107.174 36.648 ;
    END
  END out_slot[4]
  PIN out_slot[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 37.248 107.174 37.272 ;
    END
  END out_slot[5]
  PIN out_slot[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 52.608 107.174 52.632 ;
    END
  END out_slot[6]
  PIN out_slot[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 53.184 107.174 53.208 ;
    END
  END out_slot[7]
  PIN out_step_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 67.968 107.174 67.992 ;
    END
  END out_step_valid
  PIN out_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 4.128 107.174 4.152 ;
    END
  END out_valid[0]
  PIN out_valid[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 20.064 107.174 20.088 ;
    END
  END out_valid[1]
  PIN out_valid[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 36.048 107.174 36.072 ;
    END
  END out_valid[2]
  PIN out_valid[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  107.09 51.984 107.174 52.008 ;
    END
  END out_valid[3]
  PIN pf_block[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.304 76.138 32.328 76.222 ;
    END
  END pf_block[0]
  PIN pf_block[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.832 76.138 32.856 76.222 ;
    END
  END pf_block[1]
  PIN pf_block[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.408 76.138 33.432 76.222 ;
    END
  END pf_block[2]
  PIN pf_block[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.984 76.138 34.008 76.222 ;
    END
  END pf_block[3]
  PIN pf_block[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.512 76.138 34.536 76.222 ;
    END
  END pf_block[4]
  PIN pf_block[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.088 76.138 35.112 76.222 ;
    END
  END pf_block[5]
  PIN pf_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.728 76.138 31.752 76.222 ;
    END
  END pf_valid
  PIN rst
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.192 76.138 6.216 76.222 ;
    END
  END rst
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.352 76.138 2.376 76.222 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.784 76.138 2.808 76.222 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.216 76.138 3.24 76.222 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.648 76.138 3.672 76.222 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.08 76.138 4.104 76.222 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.464 76.138 4.488 76.222 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.896 76.138 4.92 76.222 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.328 76.138 5.352 76.222 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.76 76.138 5.784 76.222 ;
    END
  END scan_out[3]
  PIN wr_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.352 76.138 8.376 76.222 ;
    END
  END wr_addr[0]
  PIN wr_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.928 76.138 8.952 76.222 ;
    END
  END wr_addr[1]
  PIN wr_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.456 76.138 9.48 76.222 ;
    END
  END wr_addr[2]
  PIN wr_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.032 76.138 10.056 76.222 ;
    END
  END wr_addr[3]
  PIN wr_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.56 76.138 10.584 76.222 ;
    END
  END wr_addr[4]
  PIN wr_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.136 76.138 11.16 76.222 ;
    END
  END wr_addr[5]
  PIN wr_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.712 76.138 11.736 76.222 ;
    END
  END wr_addr[6]
  PIN wr_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.24 76.138 12.264 76.222 ;
    END
  END wr_addr[7]
  PIN wr_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.816 76.138 12.84 76.222 ;
    END
  END wr_addr[8]
  PIN wr_addr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.344 76.138 13.368 76.222 ;
    END
  END wr_addr[9]
  PIN wr_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.92 76.138 13.944 76.222 ;
    END
  END wr_data[0]
  PIN wr_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.488 76.138 19.512 76.222 ;
    END
  END wr_data[10]
  PIN wr_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.064 76.138 20.088 76.222 ;
    END
  END wr_data[11]
  PIN wr_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.592 76.138 20.616 76.222 ;
    END
  END wr_data[12]
  PIN wr_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.168 76.138 21.192 76.222 ;
    END
  END wr_data[13]
  PIN wr_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.696 76.138 21.72 76.222 ;
    END
  END wr_data[14]
  PIN wr_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.272 76.138 22.296 76.222 ;
    END
  END wr_data[15]
  PIN wr_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.848 76.138 22.872 76.222 ;
    END
  END wr_data[16]
  PIN wr_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.376 76.138 23.4 76.222 ;
    END
  END wr_data[17]
  PIN wr_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.952 76.138 23.976 76.222 ;
    END
  END wr_data[18]
  PIN wr_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.48 76.138 24.504 76.222 ;
    END
  END wr_data[19]
  PIN wr_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.496 76.138 14.52 76.222 ;
    END
  END wr_data[1]
  PIN wr_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.056 76.138 25.08 76.222 ;
    END
  END wr_data[20]
  PIN wr_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.632 76.138 25.656 76.222 ;
    END
  END wr_data[21]
  PIN wr_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.16 76.138 26.184 76.222 ;
    END
  END wr_data[22]
  PIN wr_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.736 76.138 26.76 76.222 ;
    END
  END wr_data[23]
  PIN wr_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.264 76.138 27.288 76.222 ;
    END
  END wr_data[24]
  PIN wr_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.84 76.138 27.864 76.222 ;
    END
  END wr_data[25]
  PIN wr_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.416 76.138 28.44 76.222 ;
    END
  END wr_data[26]
  PIN wr_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.944 76.138 28.968 76.222 ;
    END
  END wr_data[27]
  PIN wr_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.52 76.138 29.544 76.222 ;
    END
  END wr_data[28]
  PIN wr_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.048 76.138 30.072 76.222 ;
    END
  END wr_data[29]
  PIN wr_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.024 76.138 15.048 76.222 ;
    END
  END wr_data[2]
  PIN wr_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.624 76.138 30.648 76.222 ;
    END
  END wr_data[30]
  PIN wr_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.2 76.138 31.224 76.222 ;
    END
  END wr_data[31]
  PIN wr_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.6 76.138 15.624 76.222 ;
    END
  END wr_data[3]
  PIN wr_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.128 76.138 16.152 76.222 ;
    END
  END wr_data[4]
  PIN wr_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.704 76.138 16.728 76.222 ;
    END
  END wr_data[5]
  PIN wr_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.28 76.138 17.304 76.222 ;
    END
  END wr_data[6]
  PIN wr_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.808 76.138 17.832 76.222 ;
    END
  END wr_data[7]
  PIN wr_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.384 76.138 18.408 76.222 ;
    END
  END wr_data[8]
  PIN wr_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.912 76.138 18.936 76.222 ;
    END
  END wr_data[9]
  PIN wr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.776 76.138 7.8 76.222 ;
    END
  END wr_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  2.052 72.729 105.138 73.017 ;
        RECT  2.052 67.329 105.138 67.617 ;
        RECT  2.052 61.929 105.138 62.217 ;
        RECT  2.052 56.529 105.138 56.817 ;
        RECT  2.052 51.129 105.138 51.417 ;
        RECT  2.052 45.729 105.138 46.017 ;
        RECT  2.052 40.329 105.138 40.617 ;
        RECT  2.052 34.929 105.138 35.217 ;
        RECT  2.052 29.529 105.138 29.817 ;
        RECT  2.052 24.129 105.138 24.417 ;
        RECT  2.052 18.729 105.138 19.017 ;
        RECT  2.052 13.329 105.138 13.617 ;
        RECT  2.052 7.929 105.138 8.217 ;
        RECT  2.052 2.529 105.138 2.817 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  2.052 73.113 105.138 73.401 ;
        RECT  2.052 67.713 105.138 68.001 ;
        RECT  2.052 62.313 105.138 62.601 ;
        RECT  2.052 56.913 105.138 57.201 ;
        RECT  2.052 51.513 105.138 51.801 ;
        RECT  2.052 46.113 105.138 46.401 ;
        RECT  2.052 40.713 105.138 41.001 ;
        RECT  2.052 35.313 105.138 35.601 ;
        RECT  2.052 29.913 105.138 30.201 ;
        RECT  2.052 24.513 105.138 24.801 ;
        RECT  2.052 19.113 105.138 19.401 ;
        RECT  2.052 13.713 105.138 14.001 ;
        RECT  2.052 8.313 105.138 8.601 ;
        RECT  2.052 2.913 105.138 3.201 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  2.052 0 107.174 76.222 ;
    LAYER LVTP ;
     RECT  2.052 0 107.174 76.222 ;
    LAYER RVTN ;
     RECT  2.052 0 107.174 76.222 ;
    LAYER RVTP ;
     RECT  2.052 0 107.174 76.222 ;
    LAYER SLVTN ;
     RECT  2.052 0 107.174 76.222 ;
    LAYER SLVTP ;
     RECT  2.052 0 107.174 76.222 ;
    LAYER M1 ;
     RECT  2.052 0 107.174 76.222 ;
    LAYER M2 ;
     RECT  2.052 0 107.174 76.222 ;
    LAYER M3 ;
     RECT  2.052 0 107.174 76.222 ;
    LAYER M4 ;
     RECT  2.052 0 107.174 76.222 ;
    LAYER M5 ;
     RECT  2.052 0 107.174 76.222 ;
    LAYER M6 ;
     RECT  2.052 0 107.174 76.222 ;
  END
END ssa_tile
END LIBRARY
