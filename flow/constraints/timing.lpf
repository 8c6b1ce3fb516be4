# board oscillator
FREQUENCY PORT "clk_25mhz" 25 MHz;

# core
FREQUENCY NET "core_clk" 40 MHz;

# sdram
FREQUENCY NET "sdram_clk" 125 MHz;
FREQUENCY NET "sdram_clk_forward" 125 MHz;

# rgmii receive
FREQUENCY PORT "rgmii_rxc" 125 MHz;

# rgmii transmit
FREQUENCY NET "tx_clk" 125 MHz;
FREQUENCY NET "tx_clk90" 125 MHz;

# usb fifo
FREQUENCY PORT "usb_clk" 60 MHz;
