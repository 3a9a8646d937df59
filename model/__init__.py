"""Reference model and case generator of Bowline-WGC."""
