{
    "top": "gnss_baseband",
    "files": [
        "rtl/clock_gate.sv",
        "rtl/sync2.sv",
        "rtl/reset_sync.sv",
        "rtl/crossing_reset.sv",
        "rtl/toggle_sync.sv",
        "rtl/gray_fifo.sv",
        "rtl/sram_256x128.sv",
        "rtl/regfile_128x64.sv",
        "rtl/acq_code_generator.sv",
        "rtl/acq_code_stream.sv",
        "rtl/acquisition.sv",
        "rtl/code_memory.sv",
        "rtl/command_parser.sv",
        "rtl/cordic_normalise.sv",
        "rtl/cordic_vectoring.sv",
        "rtl/detector.sv",
        "rtl/doppler_fft.sv",
        "rtl/fabric_bridge.sv",
        "rtl/fe_frontend.sv",
        "rtl/fft_eighth_rotation.sv",
        "rtl/fft_half_transform.sv",
        "rtl/fft_sdf_stage.sv",
        "rtl/fft_transpose.sv",
        "rtl/fft_twiddle_multiply.sv",
        "rtl/lf_divide.sv",
        "rtl/lf_multiply.sv",
        "rtl/loop_filter.sv",
        "rtl/measurement_drain.sv",
        "rtl/pco_lanes.sv",
        "rtl/perf_counters.sv",
        "rtl/power_accumulator.sv",
        "rtl/report_arbiter.sv",
        "rtl/ring_buffer.sv",
        "rtl/sample_input.sv",
        "rtl/search_control.sv",
        "rtl/slot_timer.sv",
        "rtl/status_source.sv",
        "rtl/time_base.sv",
        "rtl/track_code_window.sv",
        "rtl/track_config.sv",
        "rtl/track_correlator.sv",
        "rtl/track_datapath.sv",
        "rtl/track_sample_buffer.sv",
        "rtl/tracking.sv",
        "rtl/gnss_baseband.sv"
    ],
    "inc": [],
    "clocks": [
        {
            "port": "core_clk",
            "period_ns": 1.0,
            "target_ns": 1.0
        },
        {
            "port": "adc_clk",
            "period_ns": 15.273,
            "target_ns": 15.273
        },
        {
            "port": "fab_clk",
            "period_ns": 2.0,
            "target_ns": 2.0
        },
        {
            "port": "ref_clk",
            "period_ns": 38.461,
            "target_ns": 38.461
        }
    ],
    "reset": {
        "port": "core_rst_n",
        "active": "low",
        "sync": false
    },
    "more_resets": [
        {
            "port": "adc_rst_n",
            "active": "low",
            "sync": false
        },
        {
            "port": "fab_rst_n",
            "active": "low",
            "sync": false
        },
        {
            "port": "ref_rst_n",
            "active": "low",
            "sync": false
        }
    ],
    "bench": {
        "top": "gnss_baseband_tb",
        "files": [
            "tb/gnss_baseband_tb_pkg.sv",
            "tb/fabric_driver.sv",
            "tb/port_monitor.sv",
            "tb/gnss_baseband_tb.sv"
        ],
        "inc": [
            "tb"
        ],
        "data": [
            "tests/cases"
        ],
        "seconds": 40,
        "plusargs": [
            "+test=workload",
            "+test=track_dumps",
            "+test=epoch_aligned",
            "+test=reset_core",
            "+test=reset_fab",
            "+test=reset_adc",
            "+test=reset_ref",
            "+test=channel_reassign",
            "+test=errors",
            "+test=bad_values",
            "+test=track_pull_in",
            "+test=power"
        ],
        "timescale": "1ns/1ps"
    },
    "spec": "doc/plan.rst",
    "model": "model/",
    "macros": [
        "fakeram_256x128",
        "fakeregfile_128x64"
    ],
    "platform": "asap7",
    "flow": {
        "config": "flow/config.mk",
        "sdc": [
            "constraints/func.sdc",
            "constraints/shift.sdc"
        ]
    },
    "goal": {
        "figure": "area",
        "claimed": null
    },
    "lineage": {
        "kind": "own",
        "documents": []
    }
}
