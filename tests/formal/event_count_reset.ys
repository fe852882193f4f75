# COUNTER CONE
# The event output is kept as a box and not expanded, so the counted words end the cone at ev_valid.
read_verilog -sv tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram7_128x64.v tb/models/fakeram7_64x256.v tb/models/fakeram_256x64.v
read_verilog rtl/*.v
blackbox pur_event_out
hierarchy -check -top gigha_pur
proc
flatten
opt_clean

select -set counter w:u_regs.event_count %ci*:-pur_event_out
select -assert-any @counter t:$dlatch %i
select -assert-any @counter w:rst_n %i
select -assert-none @counter w:hresetn w:hclk %u %i
select -assert-none @counter t:pur_event_out %i
select -list @counter x:* %i
select -assert-count 3 @counter i:* %i
log COUNTER CONE: clk, rst_n, scan_en and ev_valid, no hresetn

# EVENT OUTPUT CONE
# With the register block as a box, the fabric reset must not reach the words themselves.
design -reset
read_verilog -sv tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram7_128x64.v tb/models/fakeram7_64x256.v tb/models/fakeram_256x64.v
read_verilog rtl/*.v
blackbox pur_regs
hierarchy -check -top gigha_pur
proc
flatten
opt_clean

select -set words w:ev_valid %ci*:-pur_regs
select -assert-any @words w:run_open %i
select -assert-any @words w:rst_n %i
select -assert-none @words w:hresetn w:hclk %u %i
select -list @words x:* %i
log EVENT OUTPUT CONE: hresetn only through the register block
