# Deliberate bad input of tests/views/check_lef.py: the abstract of run R1
# with adc_data[0] moved 1 um inside the west edge and an M5 obstruction
# laid over the whole south edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bloemhof_imc
  FOREIGN bloemhof_imc 0 0 ;
  CLASS BLOCK ;
  SIZE 266.274 BY 213.03 ;
  PIN adc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  1 2.496 1.084 2.52 ;
    END
  END adc_data[0]
  PIN adc_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.744 0.084 9.768 ;
    END
  END adc_data[10]
  PIN adc_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.464 0.084 10.488 ;
    END
  END adc_data[11]
  PIN adc_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.952 0.084 11.976 ;
    END
  END adc_data[12]
  PIN adc_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.672 0.084 12.696 ;
    END
  END adc_data[13]
  PIN adc_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.392 0.084 13.416 ;
    END
  END adc_data[14]
  PIN adc_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.112 0.084 14.136 ;
    END
  END adc_data[15]
  PIN adc_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.832 0.084 14.856 ;
    END
  END adc_data[16]
  PIN adc_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.552 0.084 15.576 ;
    END
  END adc_data[17]
  PIN adc_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.272 0.084 16.296 ;
    END
  END adc_data[18]
  PIN adc_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.992 0.084 17.016 ;
    END
  END adc_data[19]
  PIN adc_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.216 0.084 3.24 ;
    END
  END adc_data[1]
  PIN adc_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.712 0.084 17.736 ;
    END
  END adc_data[20]
  PIN adc_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.432 0.084 18.456 ;
    END
  END adc_data[21]
  PIN adc_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.152 0.084 19.176 ;
    END
  END adc_data[22]
  PIN adc_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.92 0.084 19.944 ;
    END
  END adc_data[23]
  PIN adc_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.36 0.084 21.384 ;
    END
  END adc_data[24]
  PIN adc_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.08 0.084 22.104 ;
    END
  END adc_data[25]
  PIN adc_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.8 0.084 22.824 ;
    END
  END adc_data[26]
  PIN adc_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.52 0.084 23.544 ;
    END
  END adc_data[27]
  PIN adc_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.24 0.084 24.264 ;
    END
  END adc_data[28]
  PIN adc_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.96 0.084 24.984 ;
    END
  END adc_data[29]
  PIN adc_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.936 0.084 3.96 ;
    END
  END adc_data[2]
  PIN adc_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.68 0.084 25.704 ;
    END
  END adc_data[30]
  PIN adc_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.4 0.084 26.424 ;
    END
  END adc_data[31]
  PIN adc_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.12 0.084 27.144 ;
    END
  END adc_data[32]
  PIN adc_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.888 0.084 27.912 ;
    END
  END adc_data[33]
  PIN adc_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.608 0.084 28.632 ;
    END
  END adc_data[34]
  PIN adc_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.328 0.084 29.352 ;
    END
  END adc_data[35]
  PIN adc_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.768 0.084 30.792 ;
    END
  END adc_data[36]
  PIN adc_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.488 0.084 31.512 ;
    END
  END adc_data[37]
  PIN adc_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.208 0.084 32.232 ;
    END
  END adc_data[38]
  PIN adc_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.928 0.084 32.952 ;
    END
  END adc_data[39]
  PIN adc_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.704 0.084 4.728 ;
    END
  END adc_data[3]
  PIN adc_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.648 0.084 33.672 ;
    END
  END adc_data[40]
  PIN adc_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.368 0.084 34.392 ;
    END
  END adc_data[41]
  PIN adc_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.088 0.084 35.112 ;
    END
  END adc_data[42]
  PIN adc_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.856 0.084 35.88 ;
    END
  END adc_data[43]
  PIN adc_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.576 0.084 36.6 ;
    END
  END adc_data[44]
  PIN adc_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.296 0.084 37.32 ;
    END
  END adc_data[45]
  PIN adc_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.016 0.084 38.04 ;
    END
  END adc_data[46]
  PIN adc_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.736 0.084 38.76 ;
    END
  END adc_data[47]
  PIN adc_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.424 0.084 5.448 ;
    END
  END adc_data[4]
  PIN adc_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.144 0.084 6.168 ;
    END
  END adc_data[5]
  PIN adc_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.864 0.084 6.888 ;
    END
  END adc_data[6]
  PIN adc_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.584 0.084 7.608 ;
    END
  END adc_data[7]
  PIN adc_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.304 0.084 8.328 ;
    END
  END adc_data[8]
  PIN adc_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.024 0.084 9.048 ;
    END
  END adc_data[9]
  PIN adc_ovr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.184 0.084 11.208 ;
    END
  END adc_ovr[0]
  PIN adc_ovr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.64 0.084 20.664 ;
    END
  END adc_ovr[1]
  PIN adc_ovr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.048 0.084 30.072 ;
    END
  END adc_ovr[2]
  PIN adc_ovr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.456 0.084 39.48 ;
    END
  END adc_ovr[3]
  PIN clk_cal
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.104 212.946 133.128 213.03 ;
    END
  END clk_cal
  PIN clk_dp
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.176 0.084 40.2 ;
    END
  END clk_dp
  PIN clk_ring
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.208 0 8.232 0.084 ;
    END
  END clk_ring
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 2.592 266.274 2.616 ;
    END
  END out_data[0]
  PIN out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 11.136 266.274 11.16 ;
    END
  END out_data[10]
  PIN out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 12 266.274 12.024 ;
    END
  END out_data[11]
  PIN out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 12.816 266.274 12.84 ;
    END
  END out_data[12]
  PIN out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 13.68 266.274 13.704 ;
    END
  END out_data[13]
  PIN out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 15.408 266.274 15.432 ;
    END
  END out_data[14]
  PIN out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 16.272 266.274 16.296 ;
    END
  END out_data[15]
  PIN out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 17.136 266.274 17.16 ;
    END
  END out_data[16]
  PIN out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 17.952 266.274 17.976 ;
    END
  END out_data[17]
  PIN out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 18.816 266.274 18.84 ;
    END
  END out_data[18]
  PIN out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 19.68 266.274 19.704 ;
    END
  END out_data[19]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 3.408 266.274 3.432 ;
    END
  END out_data[1]
  PIN out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 20.544 266.274 20.568 ;
    END
  END out_data[20]
  PIN out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 21.408 266.274 21.432 ;
    END
  END out_data[21]
  PIN out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 22.224 266.274 22.248 ;
    END
  END out_data[22]
  PIN out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 23.088 266.274 23.112 ;
    END
  END out_data[23]
  PIN out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 23.952 266.274 23.976 ;
    END
  END out_data[24]
  PIN out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 24.816 266.274 24.84 ;
    END
  END out_data[25]
  PIN out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 25.68 266.274 25.704 ;
    END
  END out_data[26]
  PIN out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 26.496 266.274 26.52 ;
    END
  END out_data[27]
  PIN out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 28.224 266.274 28.248 ;
    END
  END out_data[28]
  PIN out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 29.088 266.274 29.112 ;
    END
  END out_data[29]
  PIN out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 4.272 266.274 4.296 ;
    END
  END out_data[2]
  PIN out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 29.952 266.274 29.976 ;
    END
  END out_data[30]
  PIN out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 30.816 266.274 30.84 ;
    END
  END out_data[31]
  PIN out_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 31.632 266.274 31.656 ;
    END
  END out_data[32]
  PIN out_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 32.496 266.274 32.52 ;
    END
  END out_data[33]
  PIN out_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 33.36 266.274 33.384 ;
    END
  END out_data[34]
  PIN out_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 34.224 266.274 34.248 ;
    END
  END out_data[35]
  PIN out_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 35.088 266.274 35.112 ;
    END
  END out_data[36]
  PIN out_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 35.904 266.274 35.928 ;
    END
  END out_data[37]
  PIN out_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 36.768 266.274 36.792 ;
    END
  END out_data[38]
  PIN out_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 37.632 266.274 37.656 ;
    END
  END out_data[39]
  PIN out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 5.136 266.274 5.16 ;
    END
  END out_data[3]
  PIN out_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 38.496 266.274 38.52 ;
    END
  END out_data[40]
  PIN out_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 39.36 266.274 39.384 ;
    END
  END out_data[41]
  PIN out_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 41.04 266.274 41.064 ;
    END
  END out_data[42]
  PIN out_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 41.904 266.274 41.928 ;
    END
  END out_data[43]
  PIN out_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 42.768 266.274 42.792 ;
    END
  END out_data[44]
  PIN out_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 43.632 266.274 43.656 ;
    END
  END out_data[45]
  PIN out_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 44.496 266.274 44.52 ;
    END
  END out_data[46]
  PIN out_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 45.312 266.274 45.336 ;
    END
  END out_data[47]
  PIN out_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 46.176 266.274 46.2 ;
    END
  END out_data[48]
  PIN out_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 47.04 266.274 47.064 ;
    END
  END out_data[49]
  PIN out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 6 266.274 6.024 ;
    END
  END out_data[4]
  PIN out_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 47.904 266.274 47.928 ;
    END
  END out_data[50]
  PIN out_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 48.768 266.274 48.792 ;
    END
  END out_data[51]
  PIN out_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 49.584 266.274 49.608 ;
    END
  END out_data[52]
  PIN out_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 50.448 266.274 50.472 ;
    END
  END out_data[53]
  PIN out_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 51.312 266.274 51.336 ;
    END
  END out_data[54]
  PIN out_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 52.176 266.274 52.2 ;
    END
  END out_data[55]
  PIN out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 6.864 266.274 6.888 ;
    END
  END out_data[5]
  PIN out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 7.728 266.274 7.752 ;
    END
  END out_data[6]
  PIN out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 8.544 266.274 8.568 ;
    END
  END out_data[7]
  PIN out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 9.408 266.274 9.432 ;
    END
  END out_data[8]
  PIN out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 10.272 266.274 10.296 ;
    END
  END out_data[9]
  PIN out_ovr[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 14.544 266.274 14.568 ;
    END
  END out_ovr[0]
  PIN out_ovr[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 27.36 266.274 27.384 ;
    END
  END out_ovr[1]
  PIN out_ovr[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 40.176 266.274 40.2 ;
    END
  END out_ovr[2]
  PIN out_ovr[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 53.04 266.274 53.064 ;
    END
  END out_ovr[3]
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  266.19 53.904 266.274 53.928 ;
    END
  END out_valid
  PIN ref_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.896 0.084 40.92 ;
    END
  END ref_data[0]
  PIN ref_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.144 0.084 48.168 ;
    END
  END ref_data[10]
  PIN ref_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.864 0.084 48.888 ;
    END
  END ref_data[11]
  PIN ref_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.584 0.084 49.608 ;
    END
  END ref_data[12]
  PIN ref_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.304 0.084 50.328 ;
    END
  END ref_data[13]
  PIN ref_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.072 0.084 51.096 ;
    END
  END ref_data[14]
  PIN ref_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.792 0.084 51.816 ;
    END
  END ref_data[15]
  PIN ref_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.512 0.084 52.536 ;
    END
  END ref_data[16]
  PIN ref_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.232 0.084 53.256 ;
    END
  END ref_data[17]
  PIN ref_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.616 0.084 41.64 ;
    END
  END ref_data[1]
  PIN ref_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.336 0.084 42.36 ;
    END
  END ref_data[2]
  PIN ref_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.056 0.084 43.08 ;
    END
  END ref_data[3]
  PIN ref_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.824 0.084 43.848 ;
    END
  END ref_data[4]
  PIN ref_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.544 0.084 44.568 ;
    END
  END ref_data[5]
  PIN ref_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.264 0.084 45.288 ;
    END
  END ref_data[6]
  PIN ref_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.984 0.084 46.008 ;
    END
  END ref_data[7]
  PIN ref_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.704 0.084 46.728 ;
    END
  END ref_data[8]
  PIN ref_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.424 0.084 47.448 ;
    END
  END ref_data[9]
  PIN ref_strobe
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.952 0.084 53.976 ;
    END
  END ref_strobe
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.384 0 12.408 0.084 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.56 0 16.584 0.084 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.736 0 20.76 0.084 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.864 0 24.888 0.084 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.04 0 29.064 0.084 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.216 0 33.24 0.084 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.392 0 37.416 0.084 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.52 0 41.544 0.084 ;
    END
  END ring_in_data[7]
  PIN ring_in_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.696 0 45.72 0.084 ;
    END
  END ring_in_frame
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.872 0 49.896 0.084 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.048 0 54.072 0.084 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.176 0 58.2 0.084 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.352 0 62.376 0.084 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.528 0 66.552 0.084 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.656 0 70.68 0.084 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.832 0 74.856 0.084 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.008 0 79.032 0.084 ;
    END
  END ring_out_data[7]
  PIN ring_out_frame
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.184 0 83.208 0.084 ;
    END
  END ring_out_frame
  PIN rst_cal_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.312 0 87.336 0.084 ;
    END
  END rst_cal_n
  PIN rst_dp_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.488 0 91.512 0.084 ;
    END
  END rst_dp_n
  PIN rst_ring_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.664 0 95.688 0.084 ;
    END
  END rst_ring_n
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.84 0 99.864 0.084 ;
    END
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.968 0 103.992 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.144 0 108.168 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.32 0 112.344 0.084 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.496 0 116.52 0.084 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.624 0 120.648 0.084 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.8 0 124.824 0.084 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.976 0 129 0.084 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.104 0 133.128 0.084 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.28 0 137.304 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.456 0 141.48 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.632 0 145.656 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.76 0 149.784 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.936 0 153.96 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.112 0 158.136 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.288 0 162.312 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.416 0 166.44 0.084 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.592 0 170.616 0.084 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174.768 0 174.792 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  178.944 0 178.968 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.072 0 183.096 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  187.248 0 187.272 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.424 0 191.448 0.084 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.552 0 195.576 0.084 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.728 0 199.752 0.084 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.904 0 203.928 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.08 0 208.104 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  212.208 0 212.232 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  216.384 0 216.408 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  220.56 0 220.584 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  224.736 0 224.76 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  228.864 0 228.888 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  233.04 0 233.064 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  237.216 0 237.24 0.084 ;
    END
  END scan_out[9]
  PIN test_cal_pulses[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  241.392 0 241.416 0.084 ;
    END
  END test_cal_pulses[0]
  PIN test_cal_pulses[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  245.52 0 245.544 0.084 ;
    END
  END test_cal_pulses[1]
  PIN test_dp_pulses[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  249.696 0 249.72 0.084 ;
    END
  END test_dp_pulses[0]
  PIN test_dp_pulses[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  253.872 0 253.896 0.084 ;
    END
  END test_dp_pulses[1]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  258 0 258.024 0.084 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  2.16 198.76 264.114 200.36 ;
        RECT  2.16 177.16 264.114 178.76 ;
        RECT  2.16 155.56 264.114 157.16 ;
        RECT  2.16 133.96 264.114 135.56 ;
        RECT  2.16 112.36 264.114 113.96 ;
        RECT  2.16 90.76 264.114 92.36 ;
        RECT  2.16 69.16 264.114 70.76 ;
        RECT  2.16 47.56 264.114 49.16 ;
        RECT  2.16 25.96 264.114 27.56 ;
        RECT  2.16 4.36 264.114 5.96 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT  2.16 200.76 264.114 202.36 ;
        RECT  2.16 179.16 264.114 180.76 ;
        RECT  2.16 157.56 264.114 159.16 ;
        RECT  2.16 135.96 264.114 137.56 ;
        RECT  2.16 114.36 264.114 115.96 ;
        RECT  2.16 92.76 264.114 94.36 ;
        RECT  2.16 71.16 264.114 72.76 ;
        RECT  2.16 49.56 264.114 51.16 ;
        RECT  2.16 27.96 264.114 29.56 ;
        RECT  2.16 6.36 264.114 7.96 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0.000 0.000 266.274 213.030 ;
    LAYER M2 ;
     RECT  0.000 0.000 266.274 213.030 ;
    LAYER M3 ;
     RECT  0.000 0.000 266.274 213.030 ;
    LAYER M4 ;
     RECT  0.000 0.000 0.108 2.472 ;
     RECT  0.000 2.544 0.108 3.192 ;
     RECT  0.000 3.264 0.108 3.912 ;
     RECT  0.000 3.984 0.108 4.680 ;
     RECT  0.000 4.752 0.108 5.400 ;
     RECT  0.000 5.472 0.108 6.120 ;
     RECT  0.000 6.192 0.108 6.840 ;
     RECT  0.000 6.912 0.108 7.560 ;
     RECT  0.000 7.632 0.108 8.280 ;
     RECT  0.000 8.352 0.108 9.000 ;
     RECT  0.000 9.072 0.108 9.720 ;
     RECT  0.000 9.792 0.108 10.440 ;
     RECT  0.000 10.512 0.108 11.160 ;
     RECT  0.000 11.232 0.108 11.928 ;
     RECT  0.000 12.000 0.108 12.648 ;
     RECT  0.000 12.720 0.108 13.368 ;
     RECT  0.000 13.440 0.108 14.088 ;
     RECT  0.000 14.160 0.108 14.808 ;
     RECT  0.000 14.880 0.108 15.528 ;
     RECT  0.000 15.600 0.108 16.248 ;
     RECT  0.000 16.320 0.108 16.968 ;
     RECT  0.000 17.040 0.108 17.688 ;
     RECT  0.000 17.760 0.108 18.408 ;
     RECT  0.000 18.480 0.108 19.128 ;
     RECT  0.000 19.200 0.108 19.896 ;
     RECT  0.000 19.968 0.108 20.616 ;
     RECT  0.000 20.688 0.108 21.336 ;
     RECT  0.000 21.408 0.108 22.056 ;
     RECT  0.000 22.128 0.108 22.776 ;
     RECT  0.000 22.848 0.108 23.496 ;
     RECT  0.000 23.568 0.108 24.216 ;
     RECT  0.000 24.288 0.108 24.936 ;
     RECT  0.000 25.008 0.108 25.656 ;
     RECT  0.000 25.728 0.108 26.376 ;
     RECT  0.000 26.448 0.108 27.096 ;
     RECT  0.000 27.168 0.108 27.864 ;
     RECT  0.000 27.936 0.108 28.584 ;
     RECT  0.000 28.656 0.108 29.304 ;
     RECT  0.000 29.376 0.108 30.024 ;
     RECT  0.000 30.096 0.108 30.744 ;
     RECT  0.000 30.816 0.108 31.464 ;
     RECT  0.000 31.536 0.108 32.184 ;
     RECT  0.000 32.256 0.108 32.904 ;
     RECT  0.000 32.976 0.108 33.624 ;
     RECT  0.000 33.696 0.108 34.344 ;
     RECT  0.000 34.416 0.108 35.064 ;
     RECT  0.000 35.136 0.108 35.832 ;
     RECT  0.000 35.904 0.108 36.552 ;
     RECT  0.000 36.624 0.108 37.272 ;
     RECT  0.000 37.344 0.108 37.992 ;
     RECT  0.000 38.064 0.108 38.712 ;
     RECT  0.000 38.784 0.108 39.432 ;
     RECT  0.000 39.504 0.108 40.152 ;
     RECT  0.000 40.224 0.108 40.872 ;
     RECT  0.000 40.944 0.108 41.592 ;
     RECT  0.000 41.664 0.108 42.312 ;
     RECT  0.000 42.384 0.108 43.032 ;
     RECT  0.000 43.104 0.108 43.800 ;
     RECT  0.000 43.872 0.108 44.520 ;
     RECT  0.000 44.592 0.108 45.240 ;
     RECT  0.000 45.312 0.108 45.960 ;
     RECT  0.000 46.032 0.108 46.680 ;
     RECT  0.000 46.752 0.108 47.400 ;
     RECT  0.000 47.472 0.108 48.120 ;
     RECT  0.000 48.192 0.108 48.840 ;
     RECT  0.000 48.912 0.108 49.560 ;
     RECT  0.000 49.632 0.108 50.280 ;
     RECT  0.000 50.352 0.108 51.048 ;
     RECT  0.000 51.120 0.108 51.768 ;
     RECT  0.000 51.840 0.108 52.488 ;
     RECT  0.000 52.560 0.108 53.208 ;
     RECT  0.000 53.280 0.108 53.928 ;
     RECT  0.000 54.000 0.108 213.030 ;
     RECT  0.108 0.000 266.166 213.030 ;
     RECT  266.166 0.000 266.274 2.568 ;
     RECT  266.166 2.640 266.274 3.384 ;
     RECT  266.166 3.456 266.274 4.248 ;
     RECT  266.166 4.320 266.274 5.112 ;
     RECT  266.166 5.184 266.274 5.976 ;
     RECT  266.166 6.048 266.274 6.840 ;
     RECT  266.166 6.912 266.274 7.704 ;
     RECT  266.166 7.776 266.274 8.520 ;
     RECT  266.166 8.592 266.274 9.384 ;
     RECT  266.166 9.456 266.274 10.248 ;
     RECT  266.166 10.320 266.274 11.112 ;
     RECT  266.166 11.184 266.274 11.976 ;
     RECT  266.166 12.048 266.274 12.792 ;
     RECT  266.166 12.864 266.274 13.656 ;
     RECT  266.166 13.728 266.274 14.520 ;
     RECT  266.166 14.592 266.274 15.384 ;
     RECT  266.166 15.456 266.274 16.248 ;
     RECT  266.166 16.320 266.274 17.112 ;
     RECT  266.166 17.184 266.274 17.928 ;
     RECT  266.166 18.000 266.274 18.792 ;
     RECT  266.166 18.864 266.274 19.656 ;
     RECT  266.166 19.728 266.274 20.520 ;
     RECT  266.166 20.592 266.274 21.384 ;
     RECT  266.166 21.456 266.274 22.200 ;
     RECT  266.166 22.272 266.274 23.064 ;
     RECT  266.166 23.136 266.274 23.928 ;
     RECT  266.166 24.000 266.274 24.792 ;
     RECT  266.166 24.864 266.274 25.656 ;
     RECT  266.166 25.728 266.274 26.472 ;
     RECT  266.166 26.544 266.274 27.336 ;
     RECT  266.166 27.408 266.274 28.200 ;
     RECT  266.166 28.272 266.274 29.064 ;
     RECT  266.166 29.136 266.274 29.928 ;
     RECT  266.166 30.000 266.274 30.792 ;
     RECT  266.166 30.864 266.274 31.608 ;
     RECT  266.166 31.680 266.274 32.472 ;
     RECT  266.166 32.544 266.274 33.336 ;
     RECT  266.166 33.408 266.274 34.200 ;
     RECT  266.166 34.272 266.274 35.064 ;
     RECT  266.166 35.136 266.274 35.880 ;
     RECT  266.166 35.952 266.274 36.744 ;
     RECT  266.166 36.816 266.274 37.608 ;
     RECT  266.166 37.680 266.274 38.472 ;
     RECT  266.166 38.544 266.274 39.336 ;
     RECT  266.166 39.408 266.274 40.152 ;
     RECT  266.166 40.224 266.274 41.016 ;
     RECT  266.166 41.088 266.274 41.880 ;
     RECT  266.166 41.952 266.274 42.744 ;
     RECT  266.166 42.816 266.274 43.608 ;
     RECT  266.166 43.680 266.274 44.472 ;
     RECT  266.166 44.544 266.274 45.288 ;
     RECT  266.166 45.360 266.274 46.152 ;
     RECT  266.166 46.224 266.274 47.016 ;
     RECT  266.166 47.088 266.274 47.880 ;
     RECT  266.166 47.952 266.274 48.744 ;
     RECT  266.166 48.816 266.274 49.560 ;
     RECT  266.166 49.632 266.274 50.424 ;
     RECT  266.166 50.496 266.274 51.288 ;
     RECT  266.166 51.360 266.274 52.152 ;
     RECT  266.166 52.224 266.274 53.016 ;
     RECT  266.166 53.088 266.274 53.880 ;
     RECT  266.166 53.952 266.274 213.030 ;
    LAYER M5 ;
     RECT  0.000 0.000 266.274 0.500 ;
     RECT  0.000 0.000 8.184 0.108 ;
     RECT  0.000 0.108 266.274 212.922 ;
     RECT  0.000 212.922 133.080 213.030 ;
     RECT  8.256 0.000 12.360 0.108 ;
     RECT  12.432 0.000 16.536 0.108 ;
     RECT  16.608 0.000 20.712 0.108 ;
     RECT  20.784 0.000 24.840 0.108 ;
     RECT  24.912 0.000 29.016 0.108 ;
     RECT  29.088 0.000 33.192 0.108 ;
     RECT  33.264 0.000 37.368 0.108 ;
     RECT  37.440 0.000 41.496 0.108 ;
     RECT  41.568 0.000 45.672 0.108 ;
     RECT  45.744 0.000 49.848 0.108 ;
     RECT  49.920 0.000 54.024 0.108 ;
     RECT  54.096 0.000 58.152 0.108 ;
     RECT  58.224 0.000 62.328 0.108 ;
     RECT  62.400 0.000 66.504 0.108 ;
     RECT  66.576 0.000 70.632 0.108 ;
     RECT  70.704 0.000 74.808 0.108 ;
     RECT  74.880 0.000 78.984 0.108 ;
     RECT  79.056 0.000 83.160 0.108 ;
     RECT  83.232 0.000 87.288 0.108 ;
     RECT  87.360 0.000 91.464 0.108 ;
     RECT  91.536 0.000 95.640 0.108 ;
     RECT  95.712 0.000 99.816 0.108 ;
     RECT  99.888 0.000 103.944 0.108 ;
     RECT  104.016 0.000 108.120 0.108 ;
     RECT  108.192 0.000 112.296 0.108 ;
     RECT  112.368 0.000 116.472 0.108 ;
     RECT  116.544 0.000 120.600 0.108 ;
     RECT  120.672 0.000 124.776 0.108 ;
     RECT  124.848 0.000 128.952 0.108 ;
     RECT  129.024 0.000 133.080 0.108 ;
     RECT  133.152 0.000 137.256 0.108 ;
     RECT  133.152 212.922 266.274 213.030 ;
     RECT  137.328 0.000 141.432 0.108 ;
     RECT  141.504 0.000 145.608 0.108 ;
     RECT  145.680 0.000 149.736 0.108 ;
     RECT  149.808 0.000 153.912 0.108 ;
     RECT  153.984 0.000 158.088 0.108 ;
     RECT  158.160 0.000 162.264 0.108 ;
     RECT  162.336 0.000 166.392 0.108 ;
     RECT  166.464 0.000 170.568 0.108 ;
     RECT  170.640 0.000 174.744 0.108 ;
     RECT  174.816 0.000 178.920 0.108 ;
     RECT  178.992 0.000 183.048 0.108 ;
     RECT  183.120 0.000 187.224 0.108 ;
     RECT  187.296 0.000 191.400 0.108 ;
     RECT  191.472 0.000 195.528 0.108 ;
     RECT  195.600 0.000 199.704 0.108 ;
     RECT  199.776 0.000 203.880 0.108 ;
     RECT  203.952 0.000 208.056 0.108 ;
     RECT  208.128 0.000 212.184 0.108 ;
     RECT  212.256 0.000 216.360 0.108 ;
     RECT  216.432 0.000 220.536 0.108 ;
     RECT  220.608 0.000 224.712 0.108 ;
     RECT  224.784 0.000 228.840 0.108 ;
     RECT  228.912 0.000 233.016 0.108 ;
     RECT  233.088 0.000 237.192 0.108 ;
     RECT  237.264 0.000 241.368 0.108 ;
     RECT  241.440 0.000 245.496 0.108 ;
     RECT  245.568 0.000 249.672 0.108 ;
     RECT  249.744 0.000 253.848 0.108 ;
     RECT  253.920 0.000 257.976 0.108 ;
     RECT  258.048 0.000 266.274 0.108 ;
    LAYER M6 ;
     RECT  0.000 0.000 266.274 213.030 ;
    LAYER M7 ;
     RECT  0.000 0.000 266.274 213.030 ;
  END
END bloemhof_imc
END LIBRARY
