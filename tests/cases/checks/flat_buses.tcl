# Bus of the flat timing cases, from the source through the station into both blocks
set buses {
  "case bus" {
    {from source to station/D}
    {from station through u_block*/data_in to u_block*/*/D}
  }
}
