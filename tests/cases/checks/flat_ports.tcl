# Port groups of the flat timing cases
set port_block flat_block
set port_groups {
  "data" in  {data_in}
  "data" out {data_out}
}
