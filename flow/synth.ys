# Synthesis of the whole design
read_verilog -DSYNTHESIS rtl/common/sync_bit.v rtl/common/reset_sync.v rtl/common/pulse_sync.v rtl/common/ram_2c.v rtl/common/async_fifo.v
read_verilog -DSYNTHESIS rtl/video/*.v rtl/memory/*.v rtl/track/*.v rtl/host/*.v rtl/top/*.v rtl/channel.v
synth_ecp5 -nowidelut -top talus_top -json build/synth/talus_top.json
tee -o build/synth/utilization.txt stat
