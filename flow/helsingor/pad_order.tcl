# ============================================================================
# pad_order.tcl: pad instances by side, in package order
# ============================================================================
# West and east run bottom to top, south and north left to right. A dash is
# an unused slot, which gets I/O filler and no bond pad.

set pad_order {
    west {
        u_pad_iovdd_west0 u_pad_rx_credit u_pad_rx_valid
        u_pad_rx_data_0 u_pad_rx_data_1 u_pad_rx_data_2 u_pad_rx_data_3
        u_pad_rx_data_4 u_pad_rx_data_5 u_pad_rx_data_6 u_pad_rx_data_7
        u_pad_vdd_west0 u_pad_rx_clk u_pad_vss_west0
        u_pad_rx_data_8 u_pad_rx_data_9 u_pad_rx_data_10 u_pad_rx_data_11
        u_pad_rx_data_12 u_pad_rx_data_13 u_pad_rx_data_14 u_pad_rx_data_15
        u_pad_iovss_west0 u_pad_iovdd_west1
    }
    east {
        u_pad_iovdd_east0 u_pad_tx_credit u_pad_tx_valid
        u_pad_tx_data_0 u_pad_tx_data_1 u_pad_tx_data_2 u_pad_tx_data_3
        u_pad_tx_data_4 u_pad_tx_data_5 u_pad_tx_data_6 u_pad_tx_data_7
        u_pad_vdd_east0 u_pad_tx_clk_in u_pad_tx_clk_out u_pad_vss_east0
        u_pad_tx_data_8 u_pad_tx_data_9 u_pad_tx_data_10 u_pad_tx_data_11
        u_pad_tx_data_12 u_pad_tx_data_13 u_pad_tx_data_14 u_pad_tx_data_15
        u_pad_iovss_east0
    }
    south {
        u_pad_vss_south0 u_pad_iovss_south0 u_pad_spi_sclk u_pad_spi_cs_n
        u_pad_spi_mosi u_pad_spi_miso u_pad_vdd_south0 u_pad_clk_core
        u_pad_vss_south1 u_pad_rst_n u_pad_vdd_south1 u_pad_pps
        u_pad_holdover u_pad_irq u_pad_iovdd_south0 u_pad_iovss_south1
    }
    north {
        u_pad_vdd_north0 u_pad_vss_north0 u_pad_iovdd_north0 u_pad_iovss_north0
        - u_pad_vdd_north1 u_pad_vss_north1 u_pad_test_mode
        u_pad_scan_en u_pad_vdd_north2 u_pad_vss_north2 -
        u_pad_iovdd_north1 u_pad_iovss_north1 u_pad_vdd_north3 u_pad_vss_north3
    }
}
