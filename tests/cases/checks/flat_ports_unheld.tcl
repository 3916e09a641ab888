# Bad case of the flat timing check: the block's clock pin carries no data path and is not held
set port_block flat_block
set port_groups {
  "data"  in {data_in}
  "clock" in {clk}
}
