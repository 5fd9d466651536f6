VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO purslane_snr
  FOREIGN purslane_snr 0 0 ;
  CLASS BLOCK ;
  SIZE 204.768 BY 151.2 ;
  PIN axil_araddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 43.536 204.768 43.56 ;
    END
  END axil_araddr[0]
  PIN axil_araddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 40.656 204.768 40.68 ;
    END
  END axil_araddr[10]
  PIN axil_araddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 40.368 204.768 40.392 ;
    END
  END axil_araddr[11]
  PIN axil_araddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 43.248 204.768 43.272 ;
    END
  END axil_araddr[1]
  PIN axil_araddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 42.96 204.768 42.984 ;
    END
  END axil_araddr[2]
  PIN axil_araddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 42.672 204.768 42.696 ;
    END
  END axil_araddr[3]
  PIN axil_araddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 42.384 204.768 42.408 ;
    END
  END axil_araddr[4]
  PIN axil_araddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 42.096 204.768 42.12 ;
    END
  END axil_araddr[5]
  PIN axil_araddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 41.808 204.768 41.832 ;
    END
  END axil_araddr[6]
  PIN axil_araddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 41.52 204.768 41.544 ;
    END
  END axil_araddr[7]
  PIN axil_araddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 41.232 204.768 41.256 ;
    END
  END axil_araddr[8]
  PIN axil_araddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 40.944 204.768 40.968 ;
    END
  END axil_araddr[9]
  PIN axil_arready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 40.08 204.768 40.104 ;
    END
  END axil_arready
  PIN axil_arvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 39.792 204.768 39.816 ;
    END
  END axil_arvalid
  PIN axil_awaddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 27.408 204.768 27.432 ;
    END
  END axil_awaddr[0]
  PIN axil_awaddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 24.528 204.768 24.552 ;
    END
  END axil_awaddr[10]
  PIN axil_awaddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 24.24 204.768 24.264 ;
    END
  END axil_awaddr[11]
  PIN axil_awaddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 27.12 204.768 27.144 ;
    END
  END axil_awaddr[1]
  PIN axil_awaddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 26.832 204.768 26.856 ;
    END
  END axil_awaddr[2]
  PIN axil_awaddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 26.544 204.768 26.568 ;
    END
  END axil_awaddr[3]
  PIN axil_awaddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 26.256 204.768 26.28 ;
    END
  END axil_awaddr[4]
  PIN axil_awaddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 25.968 204.768 25.992 ;
    END
  END axil_awaddr[5]
  PIN axil_awaddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 25.68 204.768 25.704 ;
    END
  END axil_awaddr[6]
  PIN axil_awaddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 25.392 204.768 25.416 ;
    END
  END axil_awaddr[7]
  PIN axil_awaddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 25.104 204.768 25.128 ;
    END
  END axil_awaddr[8]
  PIN axil_awaddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 24.816 204.768 24.84 ;
    END
  END axil_awaddr[9]
  PIN axil_awready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 23.952 204.768 23.976 ;
    END
  END axil_awready
  PIN axil_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 23.664 204.768 23.688 ;
    END
  END axil_awvalid
  PIN axil_bready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 38.928 204.768 38.952 ;
    END
  END axil_bready
  PIN axil_bresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 39.504 204.768 39.528 ;
    END
  END axil_bresp[0]
  PIN axil_bresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 39.216 204.768 39.24 ;
    END
  END axil_bresp[1]
  PIN axil_bvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 38.64 204.768 38.664 ;
    END
  END axil_bvalid
  PIN axil_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 23.088 204.768 23.112 ;
    END
  END axil_clk
  PIN axil_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 53.328 204.768 53.352 ;
    END
  END axil_rdata[0]
  PIN axil_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 50.448 204.768 50.472 ;
    END
  END axil_rdata[10]
  PIN axil_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 50.16 204.768 50.184 ;
    END
  END axil_rdata[11]
  PIN axil_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 49.872 204.768 49.896 ;
    END
  END axil_rdata[12]
  PIN axil_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 49.584 204.768 49.608 ;
    END
  END axil_rdata[13]
  PIN axil_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 49.296 204.768 49.32 ;
    END
  END axil_rdata[14]
  PIN axil_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 49.008 204.768 49.032 ;
    END
  END axil_rdata[15]
  PIN axil_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 48.72 204.768 48.744 ;
    END
  END axil_rdata[16]
  PIN axil_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 48.432 204.768 48.456 ;
    END
  END axil_rdata[17]
  PIN axil_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 48.144 204.768 48.168 ;
    END
  END axil_rdata[18]
  PIN axil_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 47.856 204.768 47.88 ;
    END
  END axil_rdata[19]
  PIN axil_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 53.04 204.768 53.064 ;
    END
  END axil_rdata[1]
  PIN axil_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 47.568 204.768 47.592 ;
    END
  END axil_rdata[20]
  PIN axil_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 47.28 204.768 47.304 ;
    END
  END axil_rdata[21]
  PIN axil_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 46.992 204.768 47.016 ;
    END
  END axil_rdata[22]
  PIN axil_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 46.704 204.768 46.728 ;
    END
  END axil_rdata[23]
  PIN axil_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 46.416 204.768 46.44 ;
    END
  END axil_rdata[24]
  PIN axil_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 46.128 204.768 46.152 ;
    END
  END axil_rdata[25]
  PIN axil_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 45.84 204.768 45.864 ;
    END
  END axil_rdata[26]
  PIN axil_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 45.552 204.768 45.576 ;
    END
  END axil_rdata[27]
  PIN axil_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 45.264 204.768 45.288 ;
    END
  END axil_rdata[28]
  PIN axil_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 44.976 204.768 45 ;
    END
  END axil_rdata[29]
  PIN axil_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 52.752 204.768 52.776 ;
    END
  END axil_rdata[2]
  PIN axil_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 44.688 204.768 44.712 ;
    END
  END axil_rdata[30]
  PIN axil_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 44.4 204.768 44.424 ;
    END
  END axil_rdata[31]
  PIN axil_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 52.464 204.768 52.488 ;
    END
  END axil_rdata[3]
  PIN axil_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 52.176 204.768 52.2 ;
    END
  END axil_rdata[4]
  PIN axil_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 51.888 204.768 51.912 ;
    END
  END axil_rdata[5]
  PIN axil_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 51.6 204.768 51.624 ;
    END
  END axil_rdata[6]
  PIN axil_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 51.312 204.768 51.336 ;
    END
  END axil_rdata[7]
  PIN axil_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 51.024 204.768 51.048 ;
    END
  END axil_rdata[8]
  PIN axil_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 50.736 204.768 50.76 ;
    END
  END axil_rdata[9]
  PIN axil_rready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 44.112 204.768 44.136 ;
    END
  END axil_rready
  PIN axil_rresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 53.904 204.768 53.928 ;
    END
  END axil_rresp[0]
  PIN axil_rresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 53.616 204.768 53.64 ;
    END
  END axil_rresp[1]
  PIN axil_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 23.376 204.768 23.4 ;
    END
  END axil_rst_n
  PIN axil_rvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 43.824 204.768 43.848 ;
    END
  END axil_rvalid
  PIN axil_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 37.2 204.768 37.224 ;
    END
  END axil_wdata[0]
  PIN axil_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 34.32 204.768 34.344 ;
    END
  END axil_wdata[10]
  PIN axil_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 34.032 204.768 34.056 ;
    END
  END axil_wdata[11]
  PIN axil_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 33.744 204.768 33.768 ;
    END
  END axil_wdata[12]
  PIN axil_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 33.456 204.768 33.48 ;
    END
  END axil_wdata[13]
  PIN axil_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 33.168 204.768 33.192 ;
    END
  END axil_wdata[14]
  PIN axil_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 32.88 204.768 32.904 ;
    END
  END axil_wdata[15]
  PIN axil_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 32.592 204.768 32.616 ;
    END
  END axil_wdata[16]
  PIN axil_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 32.304 204.768 32.328 ;
    END
  END axil_wdata[17]
  PIN axil_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 32.016 204.768 32.04 ;
    END
  END axil_wdata[18]
  PIN axil_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 31.728 204.768 31.752 ;
    END
  END axil_wdata[19]
  PIN axil_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 36.912 204.768 36.936 ;
    END
  END axil_wdata[1]
  PIN axil_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 31.44 204.768 31.464 ;
    END
  END axil_wdata[20]
  PIN axil_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 31.152 204.768 31.176 ;
    END
  END axil_wdata[21]
  PIN axil_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 30.864 204.768 30.888 ;
    END
  END axil_wdata[22]
  PIN axil_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 30.576 204.768 30.6 ;
    END
  END axil_wdata[23]
  PIN axil_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 30.288 204.768 30.312 ;
    END
  END axil_wdata[24]
  PIN axil_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 30 204.768 30.024 ;
    END
  END axil_wdata[25]
  PIN axil_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 29.712 204.768 29.736 ;
    END
  END axil_wdata[26]
  PIN axil_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 29.424 204.768 29.448 ;
    END
  END axil_wdata[27]
  PIN axil_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 29.136 204.768 29.16 ;
    END
  END axil_wdata[28]
  PIN axil_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 28.848 204.768 28.872 ;
    END
  END axil_wdata[29]
  PIN axil_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 36.624 204.768 36.648 ;
    END
  END axil_wdata[2]
  PIN axil_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 28.56 204.768 28.584 ;
    END
  END axil_wdata[30]
  PIN axil_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 28.272 204.768 28.296 ;
    END
  END axil_wdata[31]
  PIN axil_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 36.336 204.768 36.36 ;
    END
  END axil_wdata[3]
  PIN axil_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 36.048 204.768 36.072 ;
    END
  END axil_wdata[4]
  PIN axil_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 35.76 204.768 35.784 ;
    END
  END axil_wdata[5]
  PIN axil_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 35.472 204.768 35.496 ;
    END
  END axil_wdata[6]
  PIN axil_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 35.184 204.768 35.208 ;
    END
  END axil_wdata[7]
  PIN axil_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 34.896 204.768 34.92 ;
    END
  END axil_wdata[8]
  PIN axil_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 34.608 204.768 34.632 ;
    END
  END axil_wdata[9]
  PIN axil_wready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 27.984 204.768 28.008 ;
    END
  END axil_wready
  PIN axil_wstrb[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 38.352 204.768 38.376 ;
    END
  END axil_wstrb[0]
  PIN axil_wstrb[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 38.064 204.768 38.088 ;
    END
  END axil_wstrb[1]
  PIN axil_wstrb[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 37.776 204.768 37.8 ;
    END
  END axil_wstrb[2]
  PIN axil_wstrb[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 37.488 204.768 37.512 ;
    END
  END axil_wstrb[3]
  PIN axil_wvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 27.696 204.768 27.72 ;
    END
  END axil_wvalid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.384 0 102.408 0.084 ;
    END
  END clk
  PIN rpt_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 22.8 204.768 22.824 ;
    END
  END rpt_tdata[0]
  PIN rpt_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 19.92 204.768 19.944 ;
    END
  END rpt_tdata[10]
  PIN rpt_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 19.632 204.768 19.656 ;
    END
  END rpt_tdata[11]
  PIN rpt_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 19.344 204.768 19.368 ;
    END
  END rpt_tdata[12]
  PIN rpt_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 19.056 204.768 19.08 ;
    END
  END rpt_tdata[13]
  PIN rpt_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 18.768 204.768 18.792 ;
    END
  END rpt_tdata[14]
  PIN rpt_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 18.48 204.768 18.504 ;
    END
  END rpt_tdata[15]
  PIN rpt_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 18.192 204.768 18.216 ;
    END
  END rpt_tdata[16]
  PIN rpt_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 17.904 204.768 17.928 ;
    END
  END rpt_tdata[17]
  PIN rpt_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 17.616 204.768 17.64 ;
    END
  END rpt_tdata[18]
  PIN rpt_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 17.328 204.768 17.352 ;
    END
  END rpt_tdata[19]
  PIN rpt_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 22.512 204.768 22.536 ;
    END
  END rpt_tdata[1]
  PIN rpt_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 17.04 204.768 17.064 ;
    END
  END rpt_tdata[20]
  PIN rpt_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 16.752 204.768 16.776 ;
    END
  END rpt_tdata[21]
  PIN rpt_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 16.464 204.768 16.488 ;
    END
  END rpt_tdata[22]
  PIN rpt_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 16.176 204.768 16.2 ;
    END
  END rpt_tdata[23]
  PIN rpt_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 15.888 204.768 15.912 ;
    END
  END rpt_tdata[24]
  PIN rpt_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 15.6 204.768 15.624 ;
    END
  END rpt_tdata[25]
  PIN rpt_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 15.312 204.768 15.336 ;
    END
  END rpt_tdata[26]
  PIN rpt_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 15.024 204.768 15.048 ;
    END
  END rpt_tdata[27]
  PIN rpt_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 14.736 204.768 14.76 ;
    END
  END rpt_tdata[28]
  PIN rpt_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 14.448 204.768 14.472 ;
    END
  END rpt_tdata[29]
  PIN rpt_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 22.224 204.768 22.248 ;
    END
  END rpt_tdata[2]
  PIN rpt_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 14.16 204.768 14.184 ;
    END
  END rpt_tdata[30]
  PIN rpt_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 13.872 204.768 13.896 ;
    END
  END rpt_tdata[31]
  PIN rpt_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 21.936 204.768 21.96 ;
    END
  END rpt_tdata[3]
  PIN rpt_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 21.648 204.768 21.672 ;
    END
  END rpt_tdata[4]
  PIN rpt_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 21.36 204.768 21.384 ;
    END
  END rpt_tdata[5]
  PIN rpt_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 21.072 204.768 21.096 ;
    END
  END rpt_tdata[6]
  PIN rpt_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 20.784 204.768 20.808 ;
    END
  END rpt_tdata[7]
  PIN rpt_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 20.496 204.768 20.52 ;
    END
  END rpt_tdata[8]
  PIN rpt_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 20.208 204.768 20.232 ;
    END
  END rpt_tdata[9]
  PIN rpt_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 13.584 204.768 13.608 ;
    END
  END rpt_tlast
  PIN rpt_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 13.296 204.768 13.32 ;
    END
  END rpt_tready
  PIN rpt_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  204.684 13.008 204.768 13.032 ;
    END
  END rpt_tvalid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.424 0 101.448 0.084 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.344 0 103.368 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.544 0 98.568 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.584 0 97.608 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.624 0 96.648 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.664 0 95.688 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.704 0 94.728 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.744 0 93.768 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.784 0 92.808 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.824 0 91.848 0.084 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.304 0 104.328 0.084 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.224 0 106.248 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.184 0 107.208 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.144 0 108.168 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.104 0 109.128 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.064 0 110.088 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.024 0 111.048 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.984 0 112.008 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.944 0 112.968 0.084 ;
    END
  END scan_out[7]
  PIN tone_dec_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.816 0.084 84.84 ;
    END
  END tone_dec_i[0]
  PIN tone_dec_i[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.976 0.084 81 ;
    END
  END tone_dec_i[10]
  PIN tone_dec_i[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.592 0.084 80.616 ;
    END
  END tone_dec_i[11]
  PIN tone_dec_i[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.208 0.084 80.232 ;
    END
  END tone_dec_i[12]
  PIN tone_dec_i[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.824 0.084 79.848 ;
    END
  END tone_dec_i[13]
  PIN tone_dec_i[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.44 0.084 79.464 ;
    END
  END tone_dec_i[14]
  PIN tone_dec_i[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.056 0.084 79.08 ;
    END
  END tone_dec_i[15]
  PIN tone_dec_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.432 0.084 84.456 ;
    END
  END tone_dec_i[1]
  PIN tone_dec_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.048 0.084 84.072 ;
    END
  END tone_dec_i[2]
  PIN tone_dec_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.664 0.084 83.688 ;
    END
  END tone_dec_i[3]
  PIN tone_dec_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.28 0.084 83.304 ;
    END
  END tone_dec_i[4]
  PIN tone_dec_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.896 0.084 82.92 ;
    END
  END tone_dec_i[5]
  PIN tone_dec_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.512 0.084 82.536 ;
    END
  END tone_dec_i[6]
  PIN tone_dec_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.128 0.084 82.152 ;
    END
  END tone_dec_i[7]
  PIN tone_dec_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.744 0.084 81.768 ;
    END
  END tone_dec_i[8]
  PIN tone_dec_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.36 0.084 81.384 ;
    END
  END tone_dec_i[9]
  PIN tone_dec_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.96 0.084 90.984 ;
    END
  END tone_dec_q[0]
  PIN tone_dec_q[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.12 0.084 87.144 ;
    END
  END tone_dec_q[10]
  PIN tone_dec_q[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.736 0.084 86.76 ;
    END
  END tone_dec_q[11]
  PIN tone_dec_q[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.352 0.084 86.376 ;
    END
  END tone_dec_q[12]
  PIN tone_dec_q[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.968 0.084 85.992 ;
    END
  END tone_dec_q[13]
  PIN tone_dec_q[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.584 0.084 85.608 ;
    END
  END tone_dec_q[14]
  PIN tone_dec_q[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.2 0.084 85.224 ;
    END
  END tone_dec_q[15]
  PIN tone_dec_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.576 0.084 90.6 ;
    END
  END tone_dec_q[1]
  PIN tone_dec_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.192 0.084 90.216 ;
    END
  END tone_dec_q[2]
  PIN tone_dec_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.808 0.084 89.832 ;
    END
  END tone_dec_q[3]
  PIN tone_dec_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.424 0.084 89.448 ;
    END
  END tone_dec_q[4]
  PIN tone_dec_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.04 0.084 89.064 ;
    END
  END tone_dec_q[5]
  PIN tone_dec_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.656 0.084 88.68 ;
    END
  END tone_dec_q[6]
  PIN tone_dec_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.272 0.084 88.296 ;
    END
  END tone_dec_q[7]
  PIN tone_dec_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.888 0.084 87.912 ;
    END
  END tone_dec_q[8]
  PIN tone_dec_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.504 0.084 87.528 ;
    END
  END tone_dec_q[9]
  PIN tone_index[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.616 0.084 65.64 ;
    END
  END tone_index[0]
  PIN tone_index[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.776 0.084 61.8 ;
    END
  END tone_index[10]
  PIN tone_index[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.392 0.084 61.416 ;
    END
  END tone_index[11]
  PIN tone_index[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.232 0.084 65.256 ;
    END
  END tone_index[1]
  PIN tone_index[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.848 0.084 64.872 ;
    END
  END tone_index[2]
  PIN tone_index[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.464 0.084 64.488 ;
    END
  END tone_index[3]
  PIN tone_index[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.08 0.084 64.104 ;
    END
  END tone_index[4]
  PIN tone_index[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.696 0.084 63.72 ;
    END
  END tone_index[5]
  PIN tone_index[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.312 0.084 63.336 ;
    END
  END tone_index[6]
  PIN tone_index[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.928 0.084 62.952 ;
    END
  END tone_index[7]
  PIN tone_index[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.544 0.084 62.568 ;
    END
  END tone_index[8]
  PIN tone_index[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.16 0.084 62.184 ;
    END
  END tone_index[9]
  PIN tone_line[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.008 0.084 61.032 ;
    END
  END tone_line[0]
  PIN tone_line[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.624 0.084 60.648 ;
    END
  END tone_line[1]
  PIN tone_rx_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.528 0.084 72.552 ;
    END
  END tone_rx_i[0]
  PIN tone_rx_i[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.688 0.084 68.712 ;
    END
  END tone_rx_i[10]
  PIN tone_rx_i[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.304 0.084 68.328 ;
    END
  END tone_rx_i[11]
  PIN tone_rx_i[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.92 0.084 67.944 ;
    END
  END tone_rx_i[12]
  PIN tone_rx_i[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.536 0.084 67.56 ;
    END
  END tone_rx_i[13]
  PIN tone_rx_i[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.152 0.084 67.176 ;
    END
  END tone_rx_i[14]
  PIN tone_rx_i[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.768 0.084 66.792 ;
    END
  END tone_rx_i[15]
  PIN tone_rx_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.144 0.084 72.168 ;
    END
  END tone_rx_i[1]
  PIN tone_rx_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.76 0.084 71.784 ;
    END
  END tone_rx_i[2]
  PIN tone_rx_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.376 0.084 71.4 ;
    END
  END tone_rx_i[3]
  PIN tone_rx_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.992 0.084 71.016 ;
    END
  END tone_rx_i[4]
  PIN tone_rx_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.608 0.084 70.632 ;
    END
  END tone_rx_i[5]
  PIN tone_rx_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.224 0.084 70.248 ;
    END
  END tone_rx_i[6]
  PIN tone_rx_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.84 0.084 69.864 ;
    END
  END tone_rx_i[7]
  PIN tone_rx_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.456 0.084 69.48 ;
    END
  END tone_rx_i[8]
  PIN tone_rx_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.072 0.084 69.096 ;
    END
  END tone_rx_i[9]
  PIN tone_rx_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.672 0.084 78.696 ;
    END
  END tone_rx_q[0]
  PIN tone_rx_q[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.832 0.084 74.856 ;
    END
  END tone_rx_q[10]
  PIN tone_rx_q[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.448 0.084 74.472 ;
    END
  END tone_rx_q[11]
  PIN tone_rx_q[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.064 0.084 74.088 ;
    END
  END tone_rx_q[12]
  PIN tone_rx_q[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.68 0.084 73.704 ;
    END
  END tone_rx_q[13]
  PIN tone_rx_q[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.296 0.084 73.32 ;
    END
  END tone_rx_q[14]
  PIN tone_rx_q[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.912 0.084 72.936 ;
    END
  END tone_rx_q[15]
  PIN tone_rx_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.288 0.084 78.312 ;
    END
  END tone_rx_q[1]
  PIN tone_rx_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.904 0.084 77.928 ;
    END
  END tone_rx_q[2]
  PIN tone_rx_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.52 0.084 77.544 ;
    END
  END tone_rx_q[3]
  PIN tone_rx_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.136 0.084 77.16 ;
    END
  END tone_rx_q[4]
  PIN tone_rx_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.752 0.084 76.776 ;
    END
  END tone_rx_q[5]
  PIN tone_rx_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.368 0.084 76.392 ;
    END
  END tone_rx_q[6]
  PIN tone_rx_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.984 0.084 76.008 ;
    END
  END tone_rx_q[7]
  PIN tone_rx_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.6 0.084 75.624 ;
    END
  END tone_rx_q[8]
  PIN tone_rx_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.216 0.084 75.24 ;
    END
  END tone_rx_q[9]
  PIN tone_type[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.384 0.084 66.408 ;
    END
  END tone_type[0]
  PIN tone_type[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66 0.084 66.024 ;
    END
  END tone_type[1]
  PIN tone_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.24 0.084 60.264 ;
    END
  END tone_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  201.36 2.151 202.96 149.049 ;
        RECT  179.76 2.151 181.36 149.049 ;
        RECT  158.16 2.151 159.76 149.049 ;
        RECT  136.56 2.151 138.16 149.049 ;
        RECT  114.96 2.151 116.56 149.049 ;
        RECT  93.36 2.151 94.96 149.049 ;
        RECT  71.76 2.151 73.36 149.049 ;
        RECT  50.16 2.151 51.76 149.049 ;
        RECT  28.56 2.151 30.16 149.049 ;
        RECT  6.96 2.151 8.56 149.049 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  198.16 2.151 199.76 149.049 ;
        RECT  176.56 2.151 178.16 149.049 ;
        RECT  154.96 2.151 156.56 149.049 ;
        RECT  133.36 2.151 134.96 149.049 ;
        RECT  111.76 2.151 113.36 149.049 ;
        RECT  90.16 2.151 91.76 149.049 ;
        RECT  68.56 2.151 70.16 149.049 ;
        RECT  46.96 2.151 48.56 149.049 ;
        RECT  25.36 2.151 26.96 149.049 ;
        RECT  3.76 2.151 5.36 149.049 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 204.768 151.2 ;
    LAYER LVTP ;
     RECT  0 0 204.768 151.2 ;
    LAYER RVTN ;
     RECT  0 0 204.768 151.2 ;
    LAYER RVTP ;
     RECT  0 0 204.768 151.2 ;
    LAYER SLVTN ;
     RECT  0 0 204.768 151.2 ;
    LAYER SLVTP ;
     RECT  0 0 204.768 151.2 ;
    LAYER M1 ;
     RECT  0 0 204.768 151.2 ;
    LAYER M2 ;
     RECT  0 0 204.768 151.2 ;
    LAYER M3 ;
     RECT  0 0 204.768 151.2 ;
    LAYER M4 ;
     RECT  0 0 204.768 151.2 ;
    LAYER M5 ;
     RECT  0 0 204.768 151.2 ;
    LAYER M6 ;
     RECT  0 0 204.768 151.2 ;
    LAYER M7 ;
     RECT  0 0 204.768 151.2 ;
    LAYER M8 ;
     RECT  0 0 204.768 151.2 ;
    LAYER M9 ;
     RECT  0 0 204.768 151.2 ;
  END
END purslane_snr
END LIBRARY
