# DELAY CALCULATION
# The router's timer takes the inputs of a gate that carry one signal as
# switching together, and the sign-off timer times each input on its own.
# The timing model is written the sign-off timer's way. With the default,
# the early arc of the a22oi hold muxes in front of the APB registers (write
# enable on B2, its complement on A1) was 35 ps faster, and release 1.4's
# model asked 30 to 39 ps more hold of the APB address than sign-off does.
set_joint_inputs 0
