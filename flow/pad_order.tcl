# Pad order of sfm_chip, each side from the die corner named first

set pad_order(west) {
    smp_data[15] smp_data[14] smp_data[13] smp_data[12] smp_data[11] smp_data[10] smp_data[9] smp_data[8]
    VDD IOVDD smp_clk IOVSS VSS smp_frame
    smp_data[7] smp_data[6] smp_data[5] smp_data[4] smp_data[3] smp_data[2] smp_data[1] smp_data[0]
}
set pad_order(east) {
    res_data[15] res_data[14] res_data[13] res_data[12] res_data[11] res_data[10] res_data[9] res_data[8]
    IOVDD IOVSS res_clk IOVSS IOVDD res_frame
    res_data[7] res_data[6] res_data[5] res_data[4] res_data[3] res_data[2] res_data[1] res_data[0]
}
set pad_order(south) {
    spi_sclk spi_cs_n spi_mosi spi_miso VDD IOVDD core_clk IOVSS VSS rst_n mod_sync irq test_mode scan_en
}
set pad_order(north) {
    VDD VSS VDD VSS IOVDD IOVSS VDD VSS VDD VSS
}

