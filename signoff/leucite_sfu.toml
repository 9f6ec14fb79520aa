include = ["signoff/leucite_sfu.limits.toml", "signoff/leucite_sfu_common.toml"]
design = "design.json"

# SPEED GRADE
# The specification's grade: core_clk at 117.5 MHz. Each mode names the grade, so that a grade set in
# the environment (the layout flow builds under 140) does not reach this configuration.
[[mode]]
name = "func"
sdc = ["constraints/leucite_sfu_func.sdc"]
vars = { SFU_GRADE = "117.5" }

[[mode]]
name = "shift"
sdc = ["constraints/leucite_sfu_shift.sdc"]
vars = { SFU_GRADE = "117.5" }

# POWER
# Over the sustained window (plan, section Speed grade, Power).
[[goal]]
figure = "power_mw"
max = 134.2

# MARGINS
# Release 1.3 left setup at +0.279 ns and hold in shift mode at +0.017 ns.
[[goal]]
figure = "setup_slack_ns"
min = 0.40

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# FAULTS OF THE SATURATION FLAG (release 1.1)
# Each damages the RTL in sign-off's copy of the project, and the bench must fail.
[[fault]]
name = "saturated_cleared_by_any_commit"
build = "sed -i 's/saturated_clear_q & (|output_token)/(|output_token)/' rtl/sfu_frame_ctrl.sv"
fails = "bench"

[[fault]]
name = "saturated_set_at_the_upper_limit"
build = "sed -i 's/assign out_clip  = o_valid & ~sum_fits;/assign out_clip  = o_valid \\& (~sum_fits | (h3_sum[39:0] == 40'\\''h7f_ffff_ffff));/' rtl/sfu_lane_handover.sv"
fails = "bench"

[[fault]]
name = "saturated_not_set_by_lane_1"
build = "sed -i 's/end else if (|output_clip) begin/end else if (output_clip[0]) begin/' rtl/sfu_frame_ctrl.sv"
fails = "bench"

[[fault]]
name = "saturated_kept_through_core_reset"
build = "sed -i 's/^      saturated <= 1.b0;/      saturated <= saturated;/' rtl/sfu_frame_ctrl.sv"
fails = "bench"

# FAULTS OF SATURATED_CLEAR (release 1.4)
[[fault]]
name = "saturated_clear_clears_overrun"
build = "sed -i 's/end else if (token_enter & shadow_overrun_clear) begin/end else if (token_enter \\& (shadow_overrun_clear | shadow_saturated_clear)) begin/' rtl/sfu_frame_ctrl.sv"
fails = "bench"

[[fault]]
name = "saturated_clear_ignored"
build = "sed -i 's/saturated_clear_q <= shadow_overrun_clear | shadow_saturated_clear;/saturated_clear_q <= shadow_overrun_clear;/' rtl/sfu_frame_ctrl.sv"
fails = "bench"

[[fault]]
name = "control_bit_2_not_read_back"
build = "sed -i 's/read_value = {29.b0, shadow_saturated_clear, shadow_overrun_clear, shadow_run};/read_value = {30'\\''b0, shadow_overrun_clear, shadow_run};/' rtl/sfu_ring_ctrl.sv"
fails = "bench"

# The ID of release 1.4, one release back
[[fault]]
name = "release_1_4_id"
build = "sed -i 's/16.h5F30 + 16/16'\\''h5F20 + 16/' rtl/sfu_ring_ctrl.sv"
fails = "bench"

# A CONTROL write of bit 2 is taken while a commit or a map access is
# outstanding.
[[fault]]
name = "saturated_clear_write_not_refused"
build = "sed -i 's/^      shadow_saturated_clear <= ring_data_in\\[2\\];/    end\\n    if (write \\& control_hit) begin\\n      shadow_saturated_clear <= ring_data_in[2];/' rtl/sfu_ring_ctrl.sv"
fails = "bench"

# saturated_clear alone clears the flag as the token enters, and no longer
# travels with the token to stage O.
[[fault]]
name = "saturated_clear_at_token_entry"
build = "sed -i -e 's/saturated_clear_q <= shadow_overrun_clear | shadow_saturated_clear;/saturated_clear_q <= shadow_overrun_clear;/' -e 's/end else if (saturated_clear_q & (|output_token)) begin/end else if (token_enter \\& shadow_saturated_clear) begin\\n      saturated <= 1'\\''b0;\\n    end else if (saturated_clear_q \\& (|output_token)) begin/' rtl/sfu_frame_ctrl.sv"
fails = "bench"
