{
    "top": "gnss_baseband",
    "files": [
        "build/gnss_baseband/eco1/src/rtl/clock_gate.sv",
        "build/gnss_baseband/eco1/src/rtl/sync2.sv",
        "build/gnss_baseband/eco1/src/rtl/reset_sync.sv",
        "build/gnss_baseband/eco1/src/rtl/crossing_reset.sv",
        "build/gnss_baseband/eco1/src/rtl/toggle_sync.sv",
        "build/gnss_baseband/eco1/src/rtl/gray_fifo.sv",
        "build/gnss_baseband/eco1/src/rtl/sram_256x128.sv",
        "build/gnss_baseband/eco1/src/rtl/regfile_128x64.sv",
        "build/gnss_baseband/eco1/src/rtl/acq_code_generator.sv",
        "build/gnss_baseband/eco1/src/rtl/acq_code_stream.sv",
        "build/gnss_baseband/eco1/src/rtl/acquisition.sv",
        "build/gnss_baseband/eco1/src/rtl/code_memory.sv",
        "build/gnss_baseband/eco1/src/rtl/command_parser.sv",
        "build/gnss_baseband/eco1/src/rtl/cordic_normalise.sv",
        "build/gnss_baseband/eco1/src/rtl/cordic_vectoring.sv",
        "build/gnss_baseband/eco1/src/rtl/detector.sv",
        "build/gnss_baseband/eco1/src/rtl/doppler_fft.sv",
        "build/gnss_baseband/eco1/src/rtl/fabric_bridge.sv",
        "build/gnss_baseband/eco1/src/rtl/fe_frontend.sv",
        "build/gnss_baseband/eco1/src/rtl/fft_eighth_rotation.sv",
        "build/gnss_baseband/eco1/src/rtl/fft_half_transform.sv",
        "build/gnss_baseband/eco1/src/rtl/fft_sdf_stage.sv",
        "build/gnss_baseband/eco1/src/rtl/fft_transpose.sv",
        "build/gnss_baseband/eco1/src/rtl/fft_twiddle_multiply.sv",
        "build/gnss_baseband/eco1/src/rtl/lf_divide.sv",
        "build/gnss_baseband/eco1/src/rtl/lf_multiply.sv",
        "build/gnss_baseband/eco1/src/rtl/loop_filter.sv",
        "build/gnss_baseband/eco1/src/rtl/measurement_drain.sv",
        "build/gnss_baseband/eco1/src/rtl/pco_lanes.sv",
        "build/gnss_baseband/eco1/src/rtl/perf_counters.sv",
        "build/gnss_baseband/eco1/src/rtl/power_accumulator.sv",
        "build/gnss_baseband/eco1/src/rtl/report_arbiter.sv",
        "build/gnss_baseband/eco1/src/rtl/ring_buffer.sv",
        "build/gnss_baseband/eco1/src/rtl/sample_input.sv",
        "build/gnss_baseband/eco1/src/rtl/search_control.sv",
        "build/gnss_baseband/eco1/src/rtl/slot_timer.sv",
        "build/gnss_baseband/eco1/src/rtl/status_source.sv",
        "build/gnss_baseband/eco1/src/rtl/time_base.sv",
        "build/gnss_baseband/eco1/src/rtl/track_code_window.sv",
        "build/gnss_baseband/eco1/src/rtl/track_config.sv",
        "build/gnss_baseband/eco1/src/rtl/track_correlator.sv",
        "build/gnss_baseband/eco1/src/rtl/track_datapath.sv",
        "build/gnss_baseband/eco1/src/rtl/track_sample_buffer.sv",
        "build/gnss_baseband/eco1/src/rtl/tracking.sv",
        "build/gnss_baseband/eco1/src/rtl/gnss_baseband.sv"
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
            "build/gnss_baseband/eco1/src/tb/gnss_baseband_tb_pkg.sv",
            "build/gnss_baseband/eco1/src/tb/fabric_driver.sv",
            "build/gnss_baseband/eco1/src/tb/port_monitor.sv",
            "build/gnss_baseband/eco1/src/tb/gnss_baseband_tb.sv"
        ],
        "inc": [
            "build/gnss_baseband/eco1/src/tb"
        ],
        "data": [
            "build/gnss_baseband/eco1/src/tests/cases"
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
    "model": "build/gnss_baseband/eco1/src/model/",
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
