# Layout settings

# Lengths are in um. The floorplan check reads this file too.
namespace eval cfg {
    # Design
    variable top          fsync
    variable site         asap7sc7p5t
    variable row_height   0.270
    variable site_width   0.054

    # Libraries
    variable vts     {L R SL}
    variable corners {ss SS tt TT ff FF}

    # Outline
    # Utilisation is the standard-cell area of the synthesized netlist plus
    # the macro area, over the core area. The long side runs east-west.
    variable utilisation  0.54
    variable aspect       1.6

    # Floorplan check tolerances
    variable utilisation_tol 0.02
    variable aspect_tol      0.02

    # Core inset from the die
    # It is a multiple of both the row height (0.27) and the M4 pitch (0.048),
    # so rows, tracks and macro pins share one grid.
    variable core_margin  2.16

    # Routing layers
    # M8 and M9 carry power only.
    variable signal_layers {M2 M7}
    variable clock_layers  {M4 M7}
    variable top_signal_layer M7
    variable pin_layers    {hor M4 ver M5}

    # Macros by master name
    variable masters {
        history  fakeram7_64x256
        template fakeram_256x128
        accum    fakeregfile_128x64
        delay    fakeram7_256x32
    }
    variable counts {history 8 template 1 accum 4 delay 4}
    variable macro_area_expected 16381.0

    # Macro halo
    # It leaves room for pin escape and hold buffers at the pin edge. Rows are
    # cut inside it, so the placer keeps out.
    variable halo_x       2.0
    variable halo_y       1.08

    # History tiles
    variable history_frac 0.65
    variable tile_channel_min 8.0
    variable tile_gap     4.32

    # Template bank
    variable template_gap 4.32

    # Accumulator banks
    # Each bank's west pins need a clear strip in front of them, so the
    # banks stand two halos and a keep-out apart.
    variable accum_gap    12.96
    variable accum_keepout 3.24
    variable accum_template_gap 10.8

    # Delay banks
    variable delay_channel 12.96
    variable delay_gap     2.16
    variable delay_east    4.32

    # Soft blockages at channel mouths
    variable mouth_depth   6.48

    # Taps
    # ASAP7 needs every cell within 30 um of a tap.
    variable tap_master   TAPCELL_ASAP7_75t_R
    variable tap_distance 25

    # Pin sides by port pattern
    variable pin_sides {
        west  {smp_in_*}
        east  {smp_out_* est_*}
        north {ring_* time_in_* core_clk ring_clk time_clk core_rst_n ring_rst_n time_rst_n}
        south {scan_* test_mode scan_en}
    }

    # Scan chains per functional clock
    variable chains {ring_clk 1 time_clk 1 core_clk 14}
    variable scan_in_port  scan_in
    variable scan_out_port scan_out
    variable scan_en_port  scan_en

    # Scan twins of the flops
    variable scan_swap {
        DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
        DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
        DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    }

    # Placement
    variable place_density 0.60
}
