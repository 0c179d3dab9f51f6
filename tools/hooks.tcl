# OPTIONS OF THE ROUTER'S OWN
# The flow's scripts call OpenROAD's commands and append what this returns for a step.
proc tool_options {step} {
  switch $step {
    clock_tree {
      # Without a bound the tree builder spends skew on timing.
      return [list -max_skew $::clock_skew_bound]
    }
    default {
      return {}
    }
  }
}
