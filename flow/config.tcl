# Settings of the fsync physical flow: the targets of the floorplan and of
# scan, in one place. The stage scripts and scripts/check_floorplan.tcl both
# read this file, so a target is written once. Lengths in um.

namespace eval cfg {
    # ---- design ----
    variable top          fsync
    variable site         asap7sc7p5t
    variable row_height   0.270
    variable site_width   0.054

    # ---- outline (specification: 54% utilisation, 1.6:1, long side east-west) ----
    # utilisation = (standard-cell area of the synthesized netlist + macro area) / core area
    variable utilisation  0.54
    variable aspect       1.6
    # tolerance of the floorplan check on both
    variable utilisation_tol 0.02
    variable aspect_tol      0.02
    # core inset from the die: a multiple of both the row height (0.27) and
    # the M4 pitch (0.048), so rows, tracks and macro pins share one grid
    variable core_margin  2.16
    variable macro_area_expected 16381.0

    # ---- routing: signals on M1..M7, M8/M9 for power only ----
    variable signal_layers {M2 M7}
    variable clock_layers  {M4 M7}
    variable top_signal_layer M7
    variable pin_layers    {hor M4 ver M5}

    # ---- macros, found by master name ----
    variable masters {
        history  fakeram7_64x256
        template fakeram_256x128
        accum    fakeregfile_128x64
        delay    fakeram7_256x32
    }
    variable counts {history 8 template 1 accum 4 delay 4}
    # halo round every macro (x, y): pin escape and room for hold buffers at
    # the pin edge; rows are cut inside it and the placer keeps out
    variable halo_x       2.0
    variable halo_y       1.08
    # history tiles take the western share of the core
    variable history_frac 0.65
    # least width of the shared pin channel of a history tile
    variable tile_channel_min 8.0
    # gap between the two history tiles on one edge
    variable tile_gap     4.32
    # template bank: gap east of the history tiles
    variable template_gap 4.32
    # accumulator banks: gap between neighbours (their pins face west)
    variable accum_gap    6.48
    # gap between the accumulator row and the template's pin edge
    variable accum_template_gap 10.8
    # delay banks: shared pin channel between the two columns, gap between
    # the two banks of a column, inset from the core's east edge
    variable delay_channel 12.96
    variable delay_gap     2.16
    variable delay_east    4.32
    # soft blockages at the mouths of the macro channels (depth into the band)
    variable mouth_depth   6.48
    variable mouth_density 0.5

    # ---- taps (ASAP7: every cell within 30 um of a tap) ----
    variable tap_master   TAPCELL_ASAP7_75t_R
    variable tap_distance 25

    # ---- pins: side of each port, by pattern ----
    variable pin_sides {
        west  {smp_in_*}
        east  {smp_out_* est_*}
        north {ring_* time_in_* core_clk ring_clk time_clk core_rst_n ring_rst_n time_rst_n}
        south {scan_* test_mode scan_en}
    }

    # ---- scan ----
    # chains: clock domain (its func-mode clock) and number of chains
    variable chains {ring_clk 1 time_clk 1 core_clk 14}
    variable scan_in_port  scan_in
    variable scan_out_port scan_out
    variable scan_en_port  scan_en
    # flop swap: plain flop master pattern -> scan twin (same drive)
    variable scan_swap {
        DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
        DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
        DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    }

    # ---- placement ----
    variable place_density 0.60

    # ---- libraries (platform files, read in place) ----
    variable vts     {L R SL}
    variable corners {ss SS tt TT ff FF}
}
