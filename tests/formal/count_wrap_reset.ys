# COUNT_WRAP CONE
# The event output and the bridge are kept as boxes, so the cone ends at ev_valid and at the transfers. Through the
# bridge, hresetn reaches the flag only by the request flop, which the fabric reset can only clear.
read_verilog -sv tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram7_128x64.v tb/models/fakeram7_64x256.v tb/models/fakeram_256x64.v
read_verilog rtl/*.v
blackbox pur_event_out pur_cdc_bridge
hierarchy -check -top gigha_pur
proc
flatten
opt_clean

select -set flag w:u_regs.count_wrap %ci*:-pur_event_out:-pur_cdc_bridge
select -assert-any @flag w:rst_n %i
select -assert-any @flag w:ev_valid %i
select -assert-any @flag w:req_valid %i
select -assert-none @flag w:hresetn w:hclk %u %i
select -assert-none @flag t:pur_event_out t:pur_cdc_bridge %u %i
select -list @flag x:* %i
select -assert-count 3 @flag i:* %i
log COUNT_WRAP CONE: clk, rst_n, scan_en, ev_valid and the bridge's transfers, no hresetn
