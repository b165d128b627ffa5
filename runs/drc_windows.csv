level,seed,x0_um,y0_um,x1_um,y1_um
ise_slice,default,85.4,128.6,96.1,139.6
ise_slice,default,85.4,118.8,96.1,129.8
ise_slice,default,66.5,179.5,77.0,188.3
ise_slice,default,19.4,39.2,29.2,50.1
ise_slice,default,19.7,49.1,29.3,60.1
ise_slice,default,94.9,118.7,105.7,129.6
ise_slice,default,37.7,159.1,48.4,169.2
ise_slice,default,85.4,29.2,96.1,40.6
ise_slice,default,37.7,148.3,48.3,159.8
ise_slice,default,94.9,168.6,105.7,178.8
ise_slice,default,28.0,118.7,38.9,129.8
ise_slice,default,94.9,39.2,105.6,49.9
ise_slice,default,37.6,128.6,48.4,139.7
ise_slice,default,85.4,39.2,96.1,50.3
ise_slice,default,28.0,29.2,38.9,40.6
ise_slice,default,19.5,108.7,29.3,119.7
ise_slice,default,94.9,59.3,104.7,70.0
ise_slice,default,94.9,178.4,105.7,188.6
ise_slice,default,75.8,138.5,86.6,149.7
ise_slice,default,95.0,69.6,104.7,80.0
ise_slice,default,47.2,178.3,57.9,189.3
ise_slice,default,85.4,178.4,96.0,187.4
ise_slice,default,56.9,179.1,66.9,189.4
ise_slice,default,95.0,158.4,105.7,169.2
ise_slice,default,37.6,178.3,48.3,189.2
ise_slice,default,8.9,168.4,19.8,179.4
ise_slice,default,56.9,188.3,67.4,198.6
ise_slice,default,28.0,99.7,38.9,109.8
ise_slice,default,94.9,108.9,105.7,119.7
ise_slice,default,94.9,138.7,105.7,149.5
ise_slice,default,104.7,138.6,115.0,149.0
ise_slice,default,85.4,158.4,96.1,169.4
ise_slice,default,85.4,148.3,96.1,159.8
ise_slice,default,28.0,178.3,38.9,189.2
ise_slice,default,47.2,168.7,57.9,179.4
ise_slice,default,94.9,29.2,105.7,40.6
ise_slice,default,47.2,148.3,57.8,159.8
ise_slice,default,37.7,138.5,48.1,149.5
ise_slice,default,0.8,178.3,10.2,189.3
ise_slice,default,85.4,99.2,96.1,109.3
ise_slice,default,47.2,188.4,57.9,198.6
ise_slice,default,37.6,39.2,47.0,50.3
ise_slice,default,76.4,39.2,86.6,50.1
ise_slice,default,0.8,188.4,10.1,198.6
ise_slice,default,37.6,69.3,48.1,80.1
ise_slice,default,76.4,49.3,86.6,60.1
ise_slice,default,85.4,19.1,96.1,30.4
ise_slice,default,85.4,79.1,96.1,90.0
ise_slice,default,104.6,148.3,115.2,159.8
ise_slice,default,95.0,79.4,105.6,89.6
ise_slice,default,18.6,88.9,29.2,100.0
ise_slice,default,0.8,2.5,9.2,8.6
ise_slice,1,85.4,128.6,96.1,139.6
ise_slice,1,75.8,128.6,86.6,139.5
ise_slice,1,66.5,179.5,77.0,188.3
ise_slice,1,19.4,69.2,29.3,80.0
ise_slice,1,18.6,158.4,29.2,169.5
ise_slice,1,19.7,49.1,29.3,60.1
ise_slice,1,94.9,128.6,105.7,139.6
ise_slice,1,19.3,148.3,29.1,159.8
ise_slice,1,94.9,118.7,105.7,129.6
ise_slice,1,28.0,118.7,38.9,129.8
ise_slice,1,94.9,39.2,105.6,49.9
ise_slice,1,37.6,128.6,48.4,139.7
ise_slice,1,85.4,39.2,96.1,50.3
ise_slice,1,85.4,49.5,96.1,60.1
ise_slice,1,85.5,168.6,96.1,178.4
ise_slice,1,28.0,39.2,38.9,49.8
ise_slice,1,94.9,59.3,104.7,70.0
ise_slice,1,94.9,178.4,105.7,188.6
ise_slice,1,85.4,59.4,96.1,69.2
ise_slice,1,95.0,69.6,104.7,80.0
ise_slice,1,47.2,178.3,57.9,189.3
ise_slice,1,85.4,69.0,96.1,80.0
ise_slice,1,28.0,68.9,38.9,80.0
ise_slice,1,66.3,128.6,77.0,139.5
ise_slice,1,47.2,128.6,57.9,139.7
ise_slice,1,18.5,178.3,29.3,189.3
ise_slice,1,85.4,138.5,96.1,149.7
ise_slice,1,28.0,168.4,38.9,179.3
ise_slice,1,28.0,59.1,38.9,70.1
ise_slice,1,85.4,108.7,96.1,119.8
ise_slice,1,8.9,168.4,19.8,179.4
ise_slice,1,56.9,188.3,67.4,198.6
ise_slice,1,8.9,178.2,19.8,189.3
ise_slice,1,94.9,108.9,105.7,119.7
ise_slice,1,56.7,138.9,67.5,149.7
ise_slice,1,8.9,158.4,19.8,169.5
ise_slice,1,75.8,168.5,86.5,177.0
ise_slice,1,8.9,188.2,19.8,198.6
ise_slice,1,85.4,158.4,96.1,169.4
ise_slice,1,85.4,148.3,96.1,159.8
ise_slice,1,28.0,178.3,38.9,189.2
ise_slice,1,66.6,168.5,77.0,177.0
ise_slice,1,37.6,118.8,48.3,129.8
ise_slice,1,28.0,158.4,38.9,169.2
ise_slice,1,37.6,39.2,47.0,50.3
ise_slice,1,0.8,188.4,10.1,198.6
ise_slice,1,76.3,59.1,86.6,70.1
ise_slice,1,76.4,49.3,86.6,60.1
ise_slice,1,37.6,49.3,47.0,59.9
ise_slice,1,66.3,188.3,76.9,198.6
ise_slice,1,95.0,10.6,105.5,19.7
ise_slice,1,37.7,2.5,48.0,10.5
ise_slice,2,85.4,128.6,96.1,139.6
ise_slice,2,28.0,128.6,38.9,139.5
ise_slice,2,75.8,128.6,86.6,139.5
ise_slice,2,19.4,39.2,29.2,50.1
ise_slice,2,66.3,158.7,76.7,168.7
ise_slice,2,18.6,158.4,29.2,169.5
ise_slice,2,19.7,49.1,29.3,60.1
ise_slice,2,18.6,118.7,29.3,129.5
ise_slice,2,94.9,118.7,105.7,129.6
ise_slice,2,37.7,159.1,48.4,169.2
ise_slice,2,37.6,128.6,48.4,139.7
ise_slice,2,28.0,29.2,38.9,40.6
ise_slice,2,19.5,108.7,29.3,119.7
ise_slice,2,28.0,39.2,38.9,49.8
ise_slice,2,94.9,59.3,104.7,70.0
ise_slice,2,28.0,108.7,38.9,119.8
ise_slice,2,94.9,178.4,105.7,188.6
ise_slice,2,95.0,69.6,104.7,80.0
ise_slice,2,94.9,49.2,104.7,59.8
ise_slice,2,47.2,128.6,57.9,139.7
ise_slice,2,28.0,148.3,38.9,159.8
ise_slice,2,18.5,178.3,29.3,189.3
ise_slice,2,28.0,168.4,38.9,179.3
ise_slice,2,56.9,188.3,67.4,198.6
ise_slice,2,8.9,178.2,19.8,189.3
ise_slice,2,56.8,158.7,67.4,168.7
ise_slice,2,94.9,108.9,105.7,119.7
ise_slice,2,18.5,168.4,29.3,179.3
ise_slice,2,28.0,49.3,38.9,59.9
ise_slice,2,66.3,138.5,77.0,149.2
ise_slice,2,56.7,138.9,67.5,149.7
ise_slice,2,8.9,158.4,19.8,169.5
ise_slice,2,104.7,138.6,115.0,149.0
ise_slice,2,75.8,168.5,86.5,177.0
ise_slice,2,18.6,188.2,29.3,198.6
ise_slice,2,85.4,158.4,96.1,169.4
ise_slice,2,56.7,128.6,67.5,139.7
ise_slice,2,85.4,148.3,96.1,159.8
ise_slice,2,47.2,168.7,57.9,179.4
ise_slice,2,66.6,168.5,77.0,177.0
ise_slice,2,56.7,148.3,67.4,159.8
ise_slice,2,18.6,29.5,29.3,40.6
ise_slice,2,0.8,188.4,10.1,198.6
ise_slice,2,75.9,68.9,86.6,80.1
ise_slice,2,104.5,158.4,115.2,169.2
ise_slice,2,75.9,180.2,86.5,187.4
ise_slice,2,85.4,79.1,96.1,90.0
ise_slice,2,75.9,79.0,86.6,90.0
ise_slice,2,18.6,78.9,29.3,89.6
ise_slice,2,104.6,148.3,115.2,159.8
ise_slice,2,66.3,188.3,76.9,198.6
ise_slice,2,95.0,10.6,105.5,19.7
ise_slice,3,28.0,128.6,38.9,139.5
ise_slice,3,75.8,128.6,86.6,139.5
ise_slice,3,85.4,118.8,96.1,129.8
ise_slice,3,66.5,179.5,77.0,188.3
ise_slice,3,66.3,158.7,76.7,168.7
ise_slice,3,19.6,59.0,29.3,70.2
ise_slice,3,85.4,29.2,96.1,40.6
ise_slice,3,37.7,148.3,48.3,159.8
ise_slice,3,28.0,118.7,38.9,129.8
ise_slice,3,94.9,39.2,105.6,49.9
ise_slice,3,104.5,128.6,115.2,139.0
ise_slice,3,85.4,49.5,96.1,60.1
ise_slice,3,19.5,108.7,29.3,119.7
ise_slice,3,94.9,59.3,104.7,70.0
ise_slice,3,94.9,178.4,105.7,188.6
ise_slice,3,75.8,138.5,86.6,149.7
ise_slice,3,95.0,69.6,104.7,80.0
ise_slice,3,47.2,178.3,57.9,189.3
ise_slice,3,85.4,69.0,96.1,80.0
ise_slice,3,66.3,128.6,77.0,139.5
ise_slice,3,47.2,128.6,57.9,139.7
ise_slice,3,28.0,148.3,38.9,159.8
ise_slice,3,37.6,178.3,48.3,189.2
ise_slice,3,85.4,138.5,96.1,149.7
ise_slice,3,28.0,168.4,38.9,179.3
ise_slice,3,85.4,108.7,96.1,119.8
ise_slice,3,8.9,168.4,19.8,179.4
ise_slice,3,56.9,188.3,67.4,198.6
ise_slice,3,8.9,178.2,19.8,189.3
ise_slice,3,94.9,108.9,105.7,119.7
ise_slice,3,94.9,138.7,105.7,149.5
ise_slice,3,75.8,118.9,86.6,129.7
ise_slice,3,66.3,138.5,77.0,149.2
ise_slice,3,8.9,158.4,19.8,169.5
ise_slice,3,75.8,168.5,86.5,177.0
ise_slice,3,8.9,188.2,19.8,198.6
ise_slice,3,56.7,128.6,67.5,139.7
ise_slice,3,37.6,188.2,48.4,198.6
ise_slice,3,47.2,148.3,57.8,159.8
ise_slice,3,75.9,158.4,86.5,168.8
ise_slice,3,66.3,148.3,77.0,159.8
ise_slice,3,85.4,99.2,96.1,109.3
ise_slice,3,47.2,188.4,57.9,198.6
ise_slice,3,76.3,59.1,86.6,70.1
ise_slice,3,75.9,180.2,86.5,187.4
ise_slice,3,104.5,180.0,115.2,186.8
ise_slice,3,37.6,29.2,48.0,40.6
ise_slice,3,76.4,29.2,86.6,40.6
ise_slice,3,28.0,19.1,38.9,30.4
ise_slice,3,18.5,19.1,29.1,30.2
ise_slice,3,85.6,2.5,95.9,10.5
ise_slice,3,114.0,132.1,122.6,139.0
ise_slice,4,28.0,128.6,38.9,139.5
ise_slice,4,75.8,128.6,86.6,139.5
ise_slice,4,66.5,179.5,77.0,188.3
ise_slice,4,66.3,158.7,76.7,168.7
ise_slice,4,19.6,59.0,29.3,70.2
ise_slice,4,19.3,148.3,29.1,159.8
ise_slice,4,37.7,159.1,48.4,169.2
ise_slice,4,85.4,29.2,96.1,40.6
ise_slice,4,94.9,168.6,105.7,178.8
ise_slice,4,94.9,39.2,105.6,49.9
ise_slice,4,28.0,29.2,38.9,40.6
ise_slice,4,19.5,108.7,29.3,119.7
ise_slice,4,85.4,178.4,96.0,187.4
ise_slice,4,28.0,68.9,38.9,80.0
ise_slice,4,66.3,128.6,77.0,139.5
ise_slice,4,94.9,49.2,104.7,59.8
ise_slice,4,56.9,179.1,66.9,189.4
ise_slice,4,85.4,108.7,96.1,119.8
ise_slice,4,56.9,188.3,67.4,198.6
ise_slice,4,8.9,178.2,19.8,189.3
ise_slice,4,28.0,99.7,38.9,109.8
ise_slice,4,94.9,108.9,105.7,119.7
ise_slice,4,28.0,49.3,38.9,59.9
ise_slice,4,75.8,118.9,86.6,129.7
ise_slice,4,56.7,138.9,67.5,149.7
ise_slice,4,104.7,138.6,115.0,149.0
ise_slice,4,28.0,188.2,38.9,198.6
ise_slice,4,8.9,188.2,19.8,198.6
ise_slice,4,85.4,148.3,96.1,159.8
ise_slice,4,95.0,148.3,105.7,159.8
ise_slice,4,47.2,168.7,57.9,179.4
ise_slice,4,94.9,29.2,105.7,40.6
ise_slice,4,37.6,118.8,48.3,129.8
ise_slice,4,75.9,158.4,86.5,168.8
ise_slice,4,66.3,148.3,77.0,159.8
ise_slice,4,28.0,158.4,38.9,169.2
ise_slice,4,47.2,188.4,57.9,198.6
ise_slice,4,37.6,39.2,47.0,50.3
ise_slice,4,18.9,99.7,29.3,109.8
ise_slice,4,75.9,68.9,86.6,80.1
ise_slice,4,37.6,109.1,48.3,119.8
ise_slice,4,75.9,180.2,86.5,187.4
ise_slice,4,94.9,99.5,105.6,108.9
ise_slice,4,28.0,78.9,38.9,90.0
ise_slice,4,75.9,79.0,86.6,90.0
ise_slice,4,37.6,99.3,48.1,109.9
ise_slice,4,18.6,78.9,29.3,89.6
ise_slice,4,66.3,188.3,76.9,198.6
ise_slice,4,28.0,2.5,38.9,10.5
ise_slice,4,76.1,88.9,86.6,100.0
ise_slice,4,95.0,2.5,105.3,8.6
ise_slice,4,104.5,191.5,115.2,198.6
