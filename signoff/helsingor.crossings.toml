# ============================================================================
# helsingor.crossings.toml: clock domain crossings of the chip top
# ============================================================================

# ----------------------------------------------------------------------------
# Memory test mode: link sides of the two-port macros run from clk_core
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
modes  = ["mbist"]
from   = ["u_link_rx.beat", "u_link_rx.beat_valid", "u_link_rx.beat_index", "u_link_rx.hunting",
          "u_link_rx.writing", "u_link_rx.running", "u_link_rx.write_pointer", "u_link_rx.cycle_count",
          "u_link_rx.arrival_high", "u_link_rx.u_read_pointer_sync.data_out",
          "u_clock_reset.u_rx_port_reset.sync_stage2"]
to     = ["u_link_rx.ram_write_enable", "u_link_rx.ram_address", "u_link_rx.ram_write_data"]
reason = "RX port held during the memory test, so the write enable stays low and the macro takes its BIST pins"

[[crossing]]
scheme = "other"
modes  = ["mbist"]
from   = ["u_link_tx.running", "u_link_tx.slot", "u_link_tx.read_pointer", "u_link_tx.read_pointer_gray",
          "u_link_tx.consumed_count", "u_link_tx.u_hold_sync.data_out",
          "u_link_tx.u_granted_sync.data_out", "u_link_tx.u_write_pointer_sync.data_out",
          "u_clock_reset.u_tx_port_reset.sync_stage2"]
to     = ["u_link_tx.ram_read_enable", "u_link_tx.ram_address"]
reason = "TX port held during the memory test, so the read enable stays low and the macro takes its BIST pins"

[[crossing]]
scheme = "other"
modes  = ["mbist"]
from   = ["u_link_tx.ram_read_data_q"]
to     = ["u_link_tx.beat", "u_link_tx.tag_low", "u_link_tx.timed", "u_link_tx.residence"]
reason = "test read words, ignored because the held TX port's word pipeline carries no valid beat"

# ----------------------------------------------------------------------------
# Operation: memory test collars at the link-side macro ports
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["u_rx_fifo_collar_a.macro_bist_write", "u_rx_fifo_collar_a.macro_bist_read",
          "u_rx_fifo_collar_a.macro_bist_address", "u_rx_fifo_collar_a.data_background"]
to     = ["u_rx_fifo_ram.u_macro.A_BIST_*"]
reason = "memory test collar, idle until the glitch-free mux has switched the macro port to clk_core"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["u_tx_fifo_collar_b.macro_bist_write", "u_tx_fifo_collar_b.macro_bist_read",
          "u_tx_fifo_collar_b.macro_bist_address", "u_tx_fifo_collar_b.data_background"]
to     = ["u_tx_fifo_ram.u_macro.B_BIST_*"]
reason = "memory test collar, idle until the glitch-free mux has switched the macro port to clk_core"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["u_link_rx.ram_read_data_q"]
to     = ["u_rx_fifo_collar_a.fail"]
reason = "collar compare, strobed only while the glitch-free mux clocks the macro port from clk_core"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["u_link_tx.ram_read_data_q"]
to     = ["u_tx_fifo_collar_b.fail"]
reason = "collar compare, strobed only while the glitch-free mux clocks the macro port from clk_core"

# ----------------------------------------------------------------------------
# Scan data into forwarding
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rx_data"]
to     = ["u_forwarding.scan_in"]
reason = "scan data from the ingress pins into forwarding's chains, selected only with scan_en high, which every mode but shift holds low"

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_spi_slave.*"]
reason = "SPI registers, released while spi_cs_n is high and spi_sclk idles low"

[[crossing]]
scheme = "reset"
modes  = ["func", "mbist"]
from   = ["rst_n", "u_rx_fifo_control.force_reset", "u_tx_fifo_control.force_reset"]
reason = "chip reset pin and forced port resets into the reset synchronizers"

# ----------------------------------------------------------------------------
# Gray pointers and counts
# ----------------------------------------------------------------------------

# Synthesis merges the top bit of each binary count with its Gray twin.
[[crossing]]
scheme = "synchroniser"
from   = ["u_link_rx.write_pointer_gray", "u_link_rx.visible_pointer[7]",
          "u_rx_fifo_control.read_pointer_gray",
          "u_tx_fifo_control.write_pointer_gray", "u_tx_fifo_control.visible_pointer[7]",
          "u_link_tx.read_pointer_gray"]
reason = "Gray FIFO pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_rx.cycle_count_gray", "u_link_rx.cycle_count[31]",
          "u_link_tx.cycle_count_gray", "u_link_tx.cycle_count[31]"]
reason = "Gray free-running cycle count"

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_rx.commit_count_gray", "u_link_rx.commit_count[2]",
          "u_link_rx.discard_count_gray", "u_link_rx.discard_count[2]",
          "u_link_rx.overrun_count_gray", "u_link_rx.overrun_count[2]",
          "u_link_tx.sent_count_gray", "u_link_tx.sent_count[2]"]
reason = "Gray message event count"

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_rx.egress_credit_gray", "u_link_rx.credit_count[15]",
          "u_rx_fifo_control.credit_count_gray"]
reason = "Gray credit count"

# ----------------------------------------------------------------------------
# Single-bit controls
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo_control.hold", "u_tx_fifo_control.hold",
          "u_link_rx.running", "u_link_tx.running"]
reason = "port reset handshake levels"

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_rx.locked"]
reason = "framing lock level"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_memory_clock_mux.select_granted", "u_tx_memory_clock_mux.select_granted"]
reason = "memory clock select, granted on the core side, into the glitch-free mux's link side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_spi_slave.read_toggle", "u_spi_slave.write_toggle", "u_spi_slave.read_ack"]
reason = "SPI request and read acknowledge toggles"

# ----------------------------------------------------------------------------
# Held words
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "qualified"
from   = ["u_spi_slave.read_address", "u_spi_slave.write_address", "u_spi_slave.write_data"]
to     = ["u_spi_slave.request_address", "u_spi_slave.request_write_data"]
reason = "held SPI word, taken when its synchronized request toggle opens the clock gate"

[[crossing]]
scheme = "qualified"
from   = ["u_spi_slave.read_data_held"]
to     = ["u_spi_slave.miso_shift", "u_spi_slave.spi_miso"]
reason = "held read word, loaded once the synchronized acknowledge matches the read toggle"
