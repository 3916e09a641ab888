# Bad case of the flat timing check: a bus segment whose registers are not in the design
set buses {
  "case bus" {
    {from source to station/D}
    {from retired_station through u_block*/data_in to u_block*/*/D}
  }
}
