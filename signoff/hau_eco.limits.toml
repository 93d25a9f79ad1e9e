# Ankobra-HAU top level after a functional ECO: the top's limits from the specification, unchanged
kind = "block"
kit = "asap7"
cells = 80000                  # ceiling, twice the corrected 40,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                  # top share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_256x32 = 1.0

[timing]
max_delay_ns = 0.9                 # reset synchronizers and any crossing at the top

# Clocks

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941                  # 1.0625 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tx_clk*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tx_fwd_clk*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# South edge, RX: data changes 150 to 450 ps after rx_clk rise at the pins

[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.150, 0.450]
against = "pin"

[[timing.port]]
name = "rx_valid*"
modes = ["func"]
input_ns = [0.150, 0.450]
against = "pin"

[[timing.port]]
name = "rx_start*"
modes = ["func"]
input_ns = [0.150, 0.450]
against = "pin"

# South edge, TX: valid from 350 ps before to 350 ps after each tx_fwd_clk rise at the pins

[[timing.port]]
name = "tx_data*"
modes = ["func"]
output_ns = [-0.350, 0.350]
against = "pin"

[[timing.port]]
name = "tx_valid*"
modes = ["func"]
output_ns = [-0.350, 0.350]
against = "pin"

[[timing.port]]
name = "tx_start*"
modes = ["func"]
output_ns = [-0.350, 0.350]
against = "pin"

# North edge, engine side

[[timing.port]]
name = "eng_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.400]

# West edge, register port

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Scan shift, every port against test_clk

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads, every mode

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Throughput and latency, from the testbench's FIGURE lines

[[goal]]
figure = "bench_link_cycles_per_line"      # workload run, link cycles per line on each port
max = 18.0

[[goal]]
figure = "bench_return_cycles_per_line"    # workload run, core cycles per line on the read return
max = 4.0

[[goal]]
figure = "bench_rx_to_engine_cycles"       # latency run, worst case, last RX beat to first engine beat
max = 16

[[goal]]
figure = "bench_accept_to_tx_cycles"       # latency run, worst case, read command accept to first TX beat
max = 13

# Outline at 52% utilization and 2:1, from the frozen RTL's synthesis

[[goal]]
figure = "die_area_um2"
min = 88000
max = 92000
