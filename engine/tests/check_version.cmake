# The driver, the Tcl package index and the package itself must all carry
# the version of the build. EXPECTED is the project version, or another one
# for the bad twin.
execute_process(COMMAND ${ENGINE} version OUTPUT_VARIABLE driver RESULT_VARIABLE status
                OUTPUT_STRIP_TRAILING_WHITESPACE)
if(NOT status EQUAL 0)
  message(FATAL_ERROR "gresik-engine version exited with ${status}")
endif()
if(NOT driver STREQUAL "gresik-cts ${EXPECTED}")
  message(FATAL_ERROR "gresik-engine reports '${driver}', expected 'gresik-cts ${EXPECTED}'")
endif()

foreach(pair "pkgIndex.tcl;package ifneeded gresik ([0-9.]+) " "gresik.tcl;\npackage provide gresik ([0-9.]+)")
  list(GET pair 0 name)
  list(GET pair 1 pattern)
  file(READ ${PACKAGE_DIR}/${name} text)
  if(NOT text MATCHES "${pattern}")
    message(FATAL_ERROR "no package version found in ${name}")
  endif()
  if(NOT CMAKE_MATCH_1 STREQUAL EXPECTED)
    message(FATAL_ERROR "${name} gives version ${CMAKE_MATCH_1}, expected ${EXPECTED}")
  endif()
endforeach()
message(STATUS "version ${EXPECTED} in the driver, pkgIndex.tcl and gresik.tcl")
