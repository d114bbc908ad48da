set(case_dir ${PROJECT_SOURCE_DIR}/tests/cases/engine)

# every test is registered twice: as itself, and as NAME_bad, which feeds it
# one bad input or wrong expectation and must fail
# Tests of the specification that the engine does not yet meet. Each stays
# registered under the label "miss", is reported by make unit, and is listed
# in the README's known issues. Its bad twin is run with the others.
set(known_misses test_u1_trim_balance test_u1_trim_delay
  test_v3_shared_trim test_v3_below_floor
  test_reserve_small_rise_23 test_reserve_small_rise_30 test_reserve_small_rise_50
  test_w1_crypto_wants test_w1_below_floor_named)

function(gresik_tests program)
  add_executable(${program} ${program}.cpp)
  target_link_libraries(${program} PRIVATE gresik_engine)
  target_compile_definitions(${program} PRIVATE GRESIK_CASES_DIR="${case_dir}")
  target_compile_options(${program} PRIVATE -Wall -Wextra)
  foreach(name ${ARGN})
    add_test(NAME ${name} COMMAND ${program} ${name})
    add_test(NAME ${name}_bad COMMAND ${program} ${name} bad)
    set_tests_properties(${name}_bad PROPERTIES WILL_FAIL TRUE)
    if(name IN_LIST known_misses)
      set_tests_properties(${name} PROPERTIES LABELS miss)
    endif()
  endforeach()
endfunction()

gresik_tests(test_liberty
  test_liberty_units
  test_liberty_gzip
  test_liberty_lookup
  test_r2_tree_path_arcs
  test_liberty_unreadable
  test_liberty_missing_arc)

gresik_tests(test_timer
  test_r2_insertion_vs_sta
  test_delay_vs_sta)

gresik_tests(test_geometry
  test_orient_all
  test_orient_rotated)

gresik_tests(test_io
  test_problem_round_trip
  test_plan_round_trip
  test_file_version
  test_file_unparsed_line)

gresik_tests(test_grid
  test_r5_crossing_detour
  test_r5_crossing_free
  test_grid_placement)

gresik_tests(test_schedule
  test_lp_small
  test_r6_cone
  test_s1_opposing_paths
  test_schedule_unfixable)

gresik_tests(test_balance
  test_balance_exact_ties
  test_balance_within_step
  test_balance_outside_cone)

gresik_tests(test_plan
  test_plan_connected
  test_plan_legal
  test_plan_deterministic
  test_plan_predictions
  test_s3_pin_slew_band
  test_plan_predicted_skew)

gresik_tests(test_pads
  test_pad_hoist_shared
  test_pad_hoist_small_saving
  test_pad_floor_one_cell
  test_fit_in_place
  test_balance_step_rounding)

gresik_tests(test_pad_floor
  test_pad_floor_two_cells
  test_pad_floor_feedback
  test_pad_floor_stays_one)

gresik_tests(test_incremental
  test_incremental_owners
  test_incremental_removal
  test_u3_changed_not_named
  test_incremental_within_share
  test_incremental_pins_once)

gresik_tests(test_trim
  test_reserve_check_small
  test_plan_trim_records)

gresik_tests(test_reserve
  test_u1_reserve_absorbs
  test_u1_beyond_reserve
  test_reserve_sample
  test_u1_reserve_range)

gresik_tests(test_trim_balance
  test_u1_trim_balance
  test_u1_trim_delay
  test_u2_group_wire
  test_u2_difference_reported)

gresik_tests(test_shortening
  test_t1_shortening)

# release version in the driver and the Tcl package
set(package_dir ${PROJECT_SOURCE_DIR}/tcl/gresik)
add_test(NAME test_release_version
         COMMAND ${CMAKE_COMMAND} -DENGINE=$<TARGET_FILE:gresik-engine> -DPACKAGE_DIR=${package_dir}
                 -DEXPECTED=${PROJECT_VERSION} -P ${CMAKE_CURRENT_SOURCE_DIR}/check_version.cmake)
add_test(NAME test_release_version_bad
         COMMAND ${CMAKE_COMMAND} -DENGINE=$<TARGET_FILE:gresik-engine> -DPACKAGE_DIR=${package_dir}
                 -DEXPECTED=${PROJECT_VERSION}.9 -P ${CMAKE_CURRENT_SOURCE_DIR}/check_version.cmake)
set_tests_properties(test_release_version_bad PROPERTIES WILL_FAIL TRUE)

gresik_tests(test_low_ratio
  test_v3_shared_trim
  test_v3_below_floor)

gresik_tests(test_reserve_report
  test_reserve_range_reported
  test_reserve_range_short
  test_reserve_small_rise_23
  test_reserve_small_rise_30
  test_reserve_small_rise_50)

gresik_tests(test_topology
  test_topology_channel_wins
  test_route_channel_wins
  test_topology_figures_checked)

gresik_tests(test_flavors
  test_w1_crypto_wants
  test_w1_ratio_13
  test_w1_ratio_15
  test_w1_below_floor_named
  test_w1_sram_span
  test_w1_plan_flavors)
