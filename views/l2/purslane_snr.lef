VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO purslane_snr
  FOREIGN purslane_snr 0 0 ;
  CLASS BLOCK ;
  SIZE 154.656 BY 116.64 ;
  PIN axil_araddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 68.4 154.656 68.424 ;
    END
  END axil_araddr[0]
  PIN axil_araddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 65.52 154.656 65.544 ;
    END
  END axil_araddr[10]
  PIN axil_araddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 65.232 154.656 65.256 ;
    END
  END axil_araddr[11]
  PIN axil_araddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 68.112 154.656 68.136 ;
    END
  END axil_araddr[1]
  PIN axil_araddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 67.824 154.656 67.848 ;
    END
  END axil_araddr[2]
  PIN axil_araddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 67.536 154.656 67.56 ;
    END
  END axil_araddr[3]
  PIN axil_araddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 67.248 154.656 67.272 ;
    END
  END axil_araddr[4]
  PIN axil_araddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 66.96 154.656 66.984 ;
    END
  END axil_araddr[5]
  PIN axil_araddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 66.672 154.656 66.696 ;
    END
  END axil_araddr[6]
  PIN axil_araddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 66.384 154.656 66.408 ;
    END
  END axil_araddr[7]
  PIN axil_araddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 66.096 154.656 66.12 ;
    END
  END axil_araddr[8]
  PIN axil_araddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 65.808 154.656 65.832 ;
    END
  END axil_araddr[9]
  PIN axil_arready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 64.944 154.656 64.968 ;
    END
  END axil_arready
  PIN axil_arvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 64.656 154.656 64.68 ;
    END
  END axil_arvalid
  PIN axil_awaddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 52.272 154.656 52.296 ;
    END
  END axil_awaddr[0]
  PIN axil_awaddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 49.392 154.656 49.416 ;
    END
  END axil_awaddr[10]
  PIN axil_awaddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 49.104 154.656 49.128 ;
    END
  END axil_awaddr[11]
  PIN axil_awaddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 51.984 154.656 52.008 ;
    END
  END axil_awaddr[1]
  PIN axil_awaddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 51.696 154.656 51.72 ;
    END
  END axil_awaddr[2]
  PIN axil_awaddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 51.408 154.656 51.432 ;
    END
  END axil_awaddr[3]
  PIN axil_awaddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 51.12 154.656 51.144 ;
    END
  END axil_awaddr[4]
  PIN axil_awaddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 50.832 154.656 50.856 ;
    END
  END axil_awaddr[5]
  PIN axil_awaddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 50.544 154.656 50.568 ;
    END
  END axil_awaddr[6]
  PIN axil_awaddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 50.256 154.656 50.28 ;
    END
  END axil_awaddr[7]
  PIN axil_awaddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 49.968 154.656 49.992 ;
    END
  END axil_awaddr[8]
  PIN axil_awaddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 49.68 154.656 49.704 ;
    END
  END axil_awaddr[9]
  PIN axil_awready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 48.816 154.656 48.84 ;
    END
  END axil_awready
  PIN axil_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 48.528 154.656 48.552 ;
    END
  END axil_awvalid
  PIN axil_bready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 63.792 154.656 63.816 ;
    END
  END axil_bready
  PIN axil_bresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 64.368 154.656 64.392 ;
    END
  END axil_bresp[0]
  PIN axil_bresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 64.08 154.656 64.104 ;
    END
  END axil_bresp[1]
  PIN axil_bvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 63.504 154.656 63.528 ;
    END
  END axil_bvalid
  PIN axil_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 47.952 154.656 47.976 ;
    END
  END axil_clk
  PIN axil_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 78.192 154.656 78.216 ;
    END
  END axil_rdata[0]
  PIN axil_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 75.312 154.656 75.336 ;
    END
  END axil_rdata[10]
  PIN axil_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 75.024 154.656 75.048 ;
    END
  END axil_rdata[11]
  PIN axil_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 74.736 154.656 74.76 ;
    END
  END axil_rdata[12]
  PIN axil_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 74.448 154.656 74.472 ;
    END
  END axil_rdata[13]
  PIN axil_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 74.16 154.656 74.184 ;
    END
  END axil_rdata[14]
  PIN axil_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 73.872 154.656 73.896 ;
    END
  END axil_rdata[15]
  PIN axil_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 73.584 154.656 73.608 ;
    END
  END axil_rdata[16]
  PIN axil_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 73.296 154.656 73.32 ;
    END
  END axil_rdata[17]
  PIN axil_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 73.008 154.656 73.032 ;
    END
  END axil_rdata[18]
  PIN axil_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 72.72 154.656 72.744 ;
    END
  END axil_rdata[19]
  PIN axil_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 77.904 154.656 77.928 ;
    END
  END axil_rdata[1]
  PIN axil_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 72.432 154.656 72.456 ;
    END
  END axil_rdata[20]
  PIN axil_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 72.144 154.656 72.168 ;
    END
  END axil_rdata[21]
  PIN axil_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 71.856 154.656 71.88 ;
    END
  END axil_rdata[22]
  PIN axil_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 71.568 154.656 71.592 ;
    END
  END axil_rdata[23]
  PIN axil_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 71.28 154.656 71.304 ;
    END
  END axil_rdata[24]
  PIN axil_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 70.992 154.656 71.016 ;
    END
  END axil_rdata[25]
  PIN axil_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 70.704 154.656 70.728 ;
    END
  END axil_rdata[26]
  PIN axil_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 70.416 154.656 70.44 ;
    END
  END axil_rdata[27]
  PIN axil_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 70.128 154.656 70.152 ;
    END
  END axil_rdata[28]
  PIN axil_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 69.84 154.656 69.864 ;
    END
  END axil_rdata[29]
  PIN axil_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 77.616 154.656 77.64 ;
    END
  END axil_rdata[2]
  PIN axil_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 69.552 154.656 69.576 ;
    END
  END axil_rdata[30]
  PIN axil_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 69.264 154.656 69.288 ;
    END
  END axil_rdata[31]
  PIN axil_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 77.328 154.656 77.352 ;
    END
  END axil_rdata[3]
  PIN axil_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 77.04 154.656 77.064 ;
    END
  END axil_rdata[4]
  PIN axil_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 76.752 154.656 76.776 ;
    END
  END axil_rdata[5]
  PIN axil_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 76.464 154.656 76.488 ;
    END
  END axil_rdata[6]
  PIN axil_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 76.176 154.656 76.2 ;
    END
  END axil_rdata[7]
  PIN axil_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 75.888 154.656 75.912 ;
    END
  END axil_rdata[8]
  PIN axil_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 75.6 154.656 75.624 ;
    END
  END axil_rdata[9]
  PIN axil_rready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 68.976 154.656 69 ;
    END
  END axil_rready
  PIN axil_rresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 78.768 154.656 78.792 ;
    END
  END axil_rresp[0]
  PIN axil_rresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 78.48 154.656 78.504 ;
    END
  END axil_rresp[1]
  PIN axil_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 48.24 154.656 48.264 ;
    END
  END axil_rst_n
  PIN axil_rvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 68.688 154.656 68.712 ;
    END
  END axil_rvalid
  PIN axil_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 62.064 154.656 62.088 ;
    END
  END axil_wdata[0]
  PIN axil_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 59.184 154.656 59.208 ;
    END
  END axil_wdata[10]
  PIN axil_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 58.896 154.656 58.92 ;
    END
  END axil_wdata[11]
  PIN axil_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 58.608 154.656 58.632 ;
    END
  END axil_wdata[12]
  PIN axil_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 58.32 154.656 58.344 ;
    END
  END axil_wdata[13]
  PIN axil_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 58.032 154.656 58.056 ;
    END
  END axil_wdata[14]
  PIN axil_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 57.744 154.656 57.768 ;
    END
  END axil_wdata[15]
  PIN axil_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 57.456 154.656 57.48 ;
    END
  END axil_wdata[16]
  PIN axil_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 57.168 154.656 57.192 ;
    END
  END axil_wdata[17]
  PIN axil_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 56.88 154.656 56.904 ;
    END
  END axil_wdata[18]
  PIN axil_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 56.592 154.656 56.616 ;
    END
  END axil_wdata[19]
  PIN axil_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 61.776 154.656 61.8 ;
    END
  END axil_wdata[1]
  PIN axil_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 56.304 154.656 56.328 ;
    END
  END axil_wdata[20]
  PIN axil_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 56.016 154.656 56.04 ;
    END
  END axil_wdata[21]
  PIN axil_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 55.728 154.656 55.752 ;
    END
  END axil_wdata[22]
  PIN axil_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 55.44 154.656 55.464 ;
    END
  END axil_wdata[23]
  PIN axil_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 55.152 154.656 55.176 ;
    END
  END axil_wdata[24]
  PIN axil_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 54.864 154.656 54.888 ;
    END
  END axil_wdata[25]
  PIN axil_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 54.576 154.656 54.6 ;
    END
  END axil_wdata[26]
  PIN axil_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 54.288 154.656 54.312 ;
    END
  END axil_wdata[27]
  PIN axil_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 54 154.656 54.024 ;
    END
  END axil_wdata[28]
  PIN axil_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 53.712 154.656 53.736 ;
    END
  END axil_wdata[29]
  PIN axil_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 61.488 154.656 61.512 ;
    END
  END axil_wdata[2]
  PIN axil_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 53.424 154.656 53.448 ;
    END
  END axil_wdata[30]
  PIN axil_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 53.136 154.656 53.16 ;
    END
  END axil_wdata[31]
  PIN axil_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 61.2 154.656 61.224 ;
    END
  END axil_wdata[3]
  PIN axil_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 60.912 154.656 60.936 ;
    END
  END axil_wdata[4]
  PIN axil_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 60.624 154.656 60.648 ;
    END
  END axil_wdata[5]
  PIN axil_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 60.336 154.656 60.36 ;
    END
  END axil_wdata[6]
  PIN axil_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 60.048 154.656 60.072 ;
    END
  END axil_wdata[7]
  PIN axil_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 59.76 154.656 59.784 ;
    END
  END axil_wdata[8]
  PIN axil_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 59.472 154.656 59.496 ;
    END
  END axil_wdata[9]
  PIN axil_wready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 52.848 154.656 52.872 ;
    END
  END axil_wready
  PIN axil_wstrb[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 63.216 154.656 63.24 ;
    END
  END axil_wstrb[0]
  PIN axil_wstrb[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 62.928 154.656 62.952 ;
    END
  END axil_wstrb[1]
  PIN axil_wstrb[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 62.64 154.656 62.664 ;
    END
  END axil_wstrb[2]
  PIN axil_wstrb[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 62.352 154.656 62.376 ;
    END
  END axil_wstrb[3]
  PIN axil_wvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 52.56 154.656 52.584 ;
    END
  END axil_wvalid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.328 0 77.352 0.084 ;
    END
  END clk
  PIN rpt_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 47.664 154.656 47.688 ;
    END
  END rpt_tdata[0]
  PIN rpt_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 44.784 154.656 44.808 ;
    END
  END rpt_tdata[10]
  PIN rpt_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 44.496 154.656 44.52 ;
    END
  END rpt_tdata[11]
  PIN rpt_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 44.208 154.656 44.232 ;
    END
  END rpt_tdata[12]
  PIN rpt_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 43.92 154.656 43.944 ;
    END
  END rpt_tdata[13]
  PIN rpt_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 43.632 154.656 43.656 ;
    END
  END rpt_tdata[14]
  PIN rpt_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 43.344 154.656 43.368 ;
    END
  END rpt_tdata[15]
  PIN rpt_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 43.056 154.656 43.08 ;
    END
  END rpt_tdata[16]
  PIN rpt_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 42.768 154.656 42.792 ;
    END
  END rpt_tdata[17]
  PIN rpt_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 42.48 154.656 42.504 ;
    END
  END rpt_tdata[18]
  PIN rpt_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 42.192 154.656 42.216 ;
    END
  END rpt_tdata[19]
  PIN rpt_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 47.376 154.656 47.4 ;
    END
  END rpt_tdata[1]
  PIN rpt_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 41.904 154.656 41.928 ;
    END
  END rpt_tdata[20]
  PIN rpt_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 41.616 154.656 41.64 ;
    END
  END rpt_tdata[21]
  PIN rpt_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 41.328 154.656 41.352 ;
    END
  END rpt_tdata[22]
  PIN rpt_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 41.04 154.656 41.064 ;
    END
  END rpt_tdata[23]
  PIN rpt_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 40.752 154.656 40.776 ;
    END
  END rpt_tdata[24]
  PIN rpt_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 40.464 154.656 40.488 ;
    END
  END rpt_tdata[25]
  PIN rpt_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 40.176 154.656 40.2 ;
    END
  END rpt_tdata[26]
  PIN rpt_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 39.888 154.656 39.912 ;
    END
  END rpt_tdata[27]
  PIN rpt_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 39.6 154.656 39.624 ;
    END
  END rpt_tdata[28]
  PIN rpt_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 39.312 154.656 39.336 ;
    END
  END rpt_tdata[29]
  PIN rpt_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 47.088 154.656 47.112 ;
    END
  END rpt_tdata[2]
  PIN rpt_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 39.024 154.656 39.048 ;
    END
  END rpt_tdata[30]
  PIN rpt_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 38.736 154.656 38.76 ;
    END
  END rpt_tdata[31]
  PIN rpt_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 46.8 154.656 46.824 ;
    END
  END rpt_tdata[3]
  PIN rpt_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 46.512 154.656 46.536 ;
    END
  END rpt_tdata[4]
  PIN rpt_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 46.224 154.656 46.248 ;
    END
  END rpt_tdata[5]
  PIN rpt_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 45.936 154.656 45.96 ;
    END
  END rpt_tdata[6]
  PIN rpt_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 45.648 154.656 45.672 ;
    END
  END rpt_tdata[7]
  PIN rpt_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 45.36 154.656 45.384 ;
    END
  END rpt_tdata[8]
  PIN rpt_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 45.072 154.656 45.096 ;
    END
  END rpt_tdata[9]
  PIN rpt_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 38.448 154.656 38.472 ;
    END
  END rpt_tlast
  PIN rpt_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 38.16 154.656 38.184 ;
    END
  END rpt_tready
  PIN rpt_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  154.572 37.872 154.656 37.896 ;
    END
  END rpt_tvalid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.368 0 76.392 0.084 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.288 0 78.312 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.488 0 73.512 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.528 0 72.552 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.568 0 71.592 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.608 0 70.632 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.648 0 69.672 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.688 0 68.712 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.728 0 67.752 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.768 0 66.792 0.084 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.248 0 79.272 0.084 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.168 0 81.192 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.128 0 82.152 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.088 0 83.112 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.048 0 84.072 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.008 0 85.032 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.968 0 85.992 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.928 0 86.952 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.888 0 87.912 0.084 ;
    END
  END scan_out[7]
  PIN tone_dec_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.536 0.084 67.56 ;
    END
  END tone_dec_i[0]
  PIN tone_dec_i[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.696 0.084 63.72 ;
    END
  END tone_dec_i[10]
  PIN tone_dec_i[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.312 0.084 63.336 ;
    END
  END tone_dec_i[11]
  PIN tone_dec_i[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.928 0.084 62.952 ;
    END
  END tone_dec_i[12]
  PIN tone_dec_i[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.544 0.084 62.568 ;
    END
  END tone_dec_i[13]
  PIN tone_dec_i[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.16 0.084 62.184 ;
    END
  END tone_dec_i[14]
  PIN tone_dec_i[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.776 0.084 61.8 ;
    END
  END tone_dec_i[15]
  PIN tone_dec_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.152 0.084 67.176 ;
    END
  END tone_dec_i[1]
  PIN tone_dec_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.768 0.084 66.792 ;
    END
  END tone_dec_i[2]
  PIN tone_dec_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.384 0.084 66.408 ;
    END
  END tone_dec_i[3]
  PIN tone_dec_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66 0.084 66.024 ;
    END
  END tone_dec_i[4]
  PIN tone_dec_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.616 0.084 65.64 ;
    END
  END tone_dec_i[5]
  PIN tone_dec_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.232 0.084 65.256 ;
    END
  END tone_dec_i[6]
  PIN tone_dec_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.848 0.084 64.872 ;
    END
  END tone_dec_i[7]
  PIN tone_dec_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.464 0.084 64.488 ;
    END
  END tone_dec_i[8]
  PIN tone_dec_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.08 0.084 64.104 ;
    END
  END tone_dec_i[9]
  PIN tone_dec_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.68 0.084 73.704 ;
    END
  END tone_dec_q[0]
  PIN tone_dec_q[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.84 0.084 69.864 ;
    END
  END tone_dec_q[10]
  PIN tone_dec_q[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.456 0.084 69.48 ;
    END
  END tone_dec_q[11]
  PIN tone_dec_q[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.072 0.084 69.096 ;
    END
  END tone_dec_q[12]
  PIN tone_dec_q[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.688 0.084 68.712 ;
    END
  END tone_dec_q[13]
  PIN tone_dec_q[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.304 0.084 68.328 ;
    END
  END tone_dec_q[14]
  PIN tone_dec_q[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.92 0.084 67.944 ;
    END
  END tone_dec_q[15]
  PIN tone_dec_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.296 0.084 73.32 ;
    END
  END tone_dec_q[1]
  PIN tone_dec_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.912 0.084 72.936 ;
    END
  END tone_dec_q[2]
  PIN tone_dec_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.528 0.084 72.552 ;
    END
  END tone_dec_q[3]
  PIN tone_dec_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.144 0.084 72.168 ;
    END
  END tone_dec_q[4]
  PIN tone_dec_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.76 0.084 71.784 ;
    END
  END tone_dec_q[5]
  PIN tone_dec_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.376 0.084 71.4 ;
    END
  END tone_dec_q[6]
  PIN tone_dec_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.992 0.084 71.016 ;
    END
  END tone_dec_q[7]
  PIN tone_dec_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.608 0.084 70.632 ;
    END
  END tone_dec_q[8]
  PIN tone_dec_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.224 0.084 70.248 ;
    END
  END tone_dec_q[9]
  PIN tone_index[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.336 0.084 48.36 ;
    END
  END tone_index[0]
  PIN tone_index[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.496 0.084 44.52 ;
    END
  END tone_index[10]
  PIN tone_index[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.112 0.084 44.136 ;
    END
  END tone_index[11]
  PIN tone_index[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.952 0.084 47.976 ;
    END
  END tone_index[1]
  PIN tone_index[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.568 0.084 47.592 ;
    END
  END tone_index[2]
  PIN tone_index[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.184 0.084 47.208 ;
    END
  END tone_index[3]
  PIN tone_index[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.8 0.084 46.824 ;
    END
  END tone_index[4]
  PIN tone_index[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.416 0.084 46.44 ;
    END
  END tone_index[5]
  PIN tone_index[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.032 0.084 46.056 ;
    END
  END tone_index[6]
  PIN tone_index[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.648 0.084 45.672 ;
    END
  END tone_index[7]
  PIN tone_index[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.264 0.084 45.288 ;
    END
  END tone_index[8]
  PIN tone_index[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.88 0.084 44.904 ;
    END
  END tone_index[9]
  PIN tone_line[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.728 0.084 43.752 ;
    END
  END tone_line[0]
  PIN tone_line[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.344 0.084 43.368 ;
    END
  END tone_line[1]
  PIN tone_rx_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.248 0.084 55.272 ;
    END
  END tone_rx_i[0]
  PIN tone_rx_i[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.408 0.084 51.432 ;
    END
  END tone_rx_i[10]
  PIN tone_rx_i[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.024 0.084 51.048 ;
    END
  END tone_rx_i[11]
  PIN tone_rx_i[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.64 0.084 50.664 ;
    END
  END tone_rx_i[12]
  PIN tone_rx_i[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.256 0.084 50.28 ;
    END
  END tone_rx_i[13]
  PIN tone_rx_i[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.872 0.084 49.896 ;
    END
  END tone_rx_i[14]
  PIN tone_rx_i[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.488 0.084 49.512 ;
    END
  END tone_rx_i[15]
  PIN tone_rx_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.864 0.084 54.888 ;
    END
  END tone_rx_i[1]
  PIN tone_rx_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.48 0.084 54.504 ;
    END
  END tone_rx_i[2]
  PIN tone_rx_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.096 0.084 54.12 ;
    END
  END tone_rx_i[3]
  PIN tone_rx_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.712 0.084 53.736 ;
    END
  END tone_rx_i[4]
  PIN tone_rx_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.328 0.084 53.352 ;
    END
  END tone_rx_i[5]
  PIN tone_rx_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.944 0.084 52.968 ;
    END
  END tone_rx_i[6]
  PIN tone_rx_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.56 0.084 52.584 ;
    END
  END tone_rx_i[7]
  PIN tone_rx_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.176 0.084 52.2 ;
    END
  END tone_rx_i[8]
  PIN tone_rx_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.792 0.084 51.816 ;
    END
  END tone_rx_i[9]
  PIN tone_rx_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.392 0.084 61.416 ;
    END
  END tone_rx_q[0]
  PIN tone_rx_q[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.552 0.084 57.576 ;
    END
  END tone_rx_q[10]
  PIN tone_rx_q[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.168 0.084 57.192 ;
    END
  END tone_rx_q[11]
  PIN tone_rx_q[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.784 0.084 56.808 ;
    END
  END tone_rx_q[12]
  PIN tone_rx_q[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.4 0.084 56.424 ;
    END
  END tone_rx_q[13]
  PIN tone_rx_q[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.016 0.084 56.04 ;
    END
  END tone_rx_q[14]
  PIN tone_rx_q[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.632 0.084 55.656 ;
    END
  END tone_rx_q[15]
  PIN tone_rx_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.008 0.084 61.032 ;
    END
  END tone_rx_q[1]
  PIN tone_rx_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.624 0.084 60.648 ;
    END
  END tone_rx_q[2]
  PIN tone_rx_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.24 0.084 60.264 ;
    END
  END tone_rx_q[3]
  PIN tone_rx_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.856 0.084 59.88 ;
    END
  END tone_rx_q[4]
  PIN tone_rx_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.472 0.084 59.496 ;
    END
  END tone_rx_q[5]
  PIN tone_rx_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.088 0.084 59.112 ;
    END
  END tone_rx_q[6]
  PIN tone_rx_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.704 0.084 58.728 ;
    END
  END tone_rx_q[7]
  PIN tone_rx_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.32 0.084 58.344 ;
    END
  END tone_rx_q[8]
  PIN tone_rx_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.936 0.084 57.96 ;
    END
  END tone_rx_q[9]
  PIN tone_type[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.104 0.084 49.128 ;
    END
  END tone_type[0]
  PIN tone_type[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.72 0.084 48.744 ;
    END
  END tone_type[1]
  PIN tone_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.96 0.084 42.984 ;
    END
  END tone_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  136.56 2.151 138.16 114.489 ;
        RECT  114.96 2.151 116.56 114.489 ;
        RECT  93.36 2.151 94.96 114.489 ;
        RECT  71.76 2.151 73.36 114.489 ;
        RECT  50.16 2.151 51.76 114.489 ;
        RECT  28.56 2.151 30.16 114.489 ;
        RECT  6.96 2.151 8.56 114.489 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  133.36 2.151 134.96 114.489 ;
        RECT  111.76 2.151 113.36 114.489 ;
        RECT  90.16 2.151 91.76 114.489 ;
        RECT  68.56 2.151 70.16 114.489 ;
        RECT  46.96 2.151 48.56 114.489 ;
        RECT  25.36 2.151 26.96 114.489 ;
        RECT  3.76 2.151 5.36 114.489 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 154.656 116.64 ;
    LAYER LVTP ;
     RECT  0 0 154.656 116.64 ;
    LAYER RVTN ;
     RECT  0 0 154.656 116.64 ;
    LAYER RVTP ;
     RECT  0 0 154.656 116.64 ;
    LAYER SLVTN ;
     RECT  0 0 154.656 116.64 ;
    LAYER SLVTP ;
     RECT  0 0 154.656 116.64 ;
    LAYER M1 ;
     RECT  0 0 154.656 116.64 ;
    LAYER M2 ;
     RECT  0 0 154.656 116.64 ;
    LAYER M3 ;
     RECT  0 0 154.656 116.64 ;
    LAYER M4 ;
     RECT  0 0 154.656 116.64 ;
    LAYER M5 ;
     RECT  0 0 154.656 116.64 ;
    LAYER M6 ;
     RECT  0 0 154.656 116.64 ;
    LAYER M7 ;
     RECT  0 0 154.656 116.64 ;
    LAYER M8 ;
     RECT  0 0 154.656 116.64 ;
    LAYER M9 ;
     RECT  0 0 154.656 116.64 ;
  END
END purslane_snr
END LIBRARY
