(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT reset_n\$tr_io/O reset_n_LUT4_C/C (594:694:794) (594:694:794))
        (INTERCONNECT reset_n_LUT4_C/F reset_ctrl.sram_reset.stages_TRELLIS_FF_Q_1/LSR (1123:1223:1323) (1123:1223:1323))
        (INTERCONNECT pll_locked_LUT4_A/F reset_n_LUT4_C/D (1300:1400:1500) (1300:1400:1500))
        (INTERCONNECT reset_ctrl.sram_reset.stages_TRELLIS_FF_Q_1/Q channel_a.sram_reset_copies.copies_TRELLIS_FF_Q/LSR (2103:2203:2303) (2103:2203:2303))
        (INTERCONNECT channel_a.sram_reset_copies.copies_TRELLIS_FF_Q/Q sram_a_ce_n\$tr_io\$IOL/LSR (3950:4050:4150) (3950:4050:4150))
        (INTERCONNECT channel_a.sram_ctrl.control_stages_TRELLIS_FF_Q_6/Q sram_a_ce_n\$tr_io\$IOL/TXDATA0 (658:758:858) (658:758:858))
        (INTERCONNECT sram_a_ce_n\$tr_io\$IOL/IOLDO sram_a_ce_n\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT channel_a.sram_reset_copies.copies_TRELLIS_FF_Q/Q sram_a_we_n\$tr_io\$IOL/LSR (4220:4320:4420) (4220:4320:4420))
        (INTERCONNECT channel_a.sram_ctrl.control_stages_TRELLIS_FF_Q_5/Q sram_a_we_n\$tr_io\$IOL/TXDATA0 (658:758:858) (658:758:858))
        (INTERCONNECT sram_a_we_n\$tr_io\$IOL/IOLDO sram_a_we_n\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT channel_a.sram_reset_copies.copies_TRELLIS_FF_Q/Q sram_a_oe_n\$tr_io\$IOL/LSR (4180:4280:4380) (4180:4280:4380))
        (INTERCONNECT channel_a.sram_ctrl.control_stages_TRELLIS_FF_Q_7/Q sram_a_oe_n\$tr_io\$IOL/TXDATA0 (658:758:858) (658:758:858))
        (INTERCONNECT sram_a_oe_n\$tr_io\$IOL/IOLDO sram_a_oe_n\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT reset_ctrl.sram_reset.stages_TRELLIS_FF_Q_1/Q channel_b.sram_reset_copies.copies_TRELLIS_FF_Q/LSR (2474:2574:2674) (2474:2574:2674))
        (INTERCONNECT channel_b.sram_reset_copies.copies_TRELLIS_FF_Q/Q sram_b_ce_n\$tr_io\$IOL/LSR (4610:4710:4810) (4610:4710:4810))
        (INTERCONNECT channel_b.sram_ctrl.control_stages_TRELLIS_FF_Q_6/Q sram_b_ce_n\$tr_io\$IOL/TXDATA0 (658:758:858) (658:758:858))
        (INTERCONNECT sram_b_ce_n\$tr_io\$IOL/IOLDO sram_b_ce_n\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT channel_b.sram_reset_copies.copies_TRELLIS_FF_Q/Q sram_b_we_n\$tr_io\$IOL/LSR (4920:5020:5120) (4920:5020:5120))
        (INTERCONNECT channel_b.sram_ctrl.control_stages_TRELLIS_FF_Q_5/Q sram_b_we_n\$tr_io\$IOL/TXDATA0 (658:758:858) (658:758:858))
        (INTERCONNECT sram_b_we_n\$tr_io\$IOL/IOLDO sram_b_we_n\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT channel_b.sram_reset_copies.copies_TRELLIS_FF_Q/Q sram_b_oe_n\$tr_io\$IOL/LSR (4760:4860:4960) (4760:4860:4960))
        (INTERCONNECT channel_b.sram_ctrl.control_stages_TRELLIS_FF_Q_7/Q sram_b_oe_n\$tr_io\$IOL/TXDATA0 (658:758:858) (658:758:858))
        (INTERCONNECT sram_b_oe_n\$tr_io\$IOL/IOLDO sram_b_oe_n\$tr_io/IOLDO (100:100:100) (100:100:100))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE reset_n_LUT4_C)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE reset_ctrl.sram_reset.stages_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE channel_a.sram_reset_copies.copies_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE channel_b.sram_reset_copies.copies_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
    )
    )
)
